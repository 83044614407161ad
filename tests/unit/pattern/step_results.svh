int passed = 0;
int failed = 0;
int errors = 0;

task automatic expect_that(input logic ok, input string what);
  if (!ok) begin
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  end
endtask

task automatic step(input string name, input int errors_before);
  if (errors == errors_before) begin
    passed++;
    $display("PASS pattern_%s_%s", BENCH, name);
  end else begin
    failed++;
    $display("FAIL pattern_%s_%s", BENCH, name);
  end
endtask
