s/^\(    - clkbuf_0__09641_ BUFx12_ASAP7_75t_\)L /\1R /
