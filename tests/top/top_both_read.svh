// Both sides read each other at full length, and a register read of the peer goes through meanwhile.
task automatic top_both_read();
  rate_run(1, 1);
endtask
