# a CAPABILITY read at the start of every run, after the ARM command
/^  task automatic init_dut/,/^  endtask/{
/^      arm();$/a\
\    reg_expect(CAPABILITY_ADDRESS, 32'(SLOTS), "CAPABILITY at the start of a run");
}
