# Sources of the top-level testbench, one path or glob a line from the repository root.
# Packages go first; a file matched twice is taken once, and a line starting with ! drops
# the files it matches from the lines below it.
rtl/subsystem/c2c_pkg.sv
rtl/subsystem/common/*.sv
rtl/subsystem/**/*.sv
rtl/board/**/*.sv
tb/models/ecp5/**/*.sv
tb/tb_checks.sv
tb/lane_model.sv
tb/sdram_model.sv
tb/sdram_board.sv
tb/usb_fifo_model.sv
tb/tb_top.sv
tb/host_socket.c
