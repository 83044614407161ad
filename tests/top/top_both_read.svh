// Both sides read each other at full length, and a register read of the peer goes through meanwhile.
task automatic top_both_read();
  rate_run(4'b1111, 1);
endtask
