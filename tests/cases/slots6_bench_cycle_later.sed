/fill(1, 'h201);/,/wait_core(20);/s/wait_core(20);/wait_core(21);/
