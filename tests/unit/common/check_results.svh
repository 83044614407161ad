int passed = 0;
int failed = 0;

task automatic check(input string name, input logic ok);
  if (ok) begin
    passed++;
    $display("PASS %s", name);
  end else begin
    failed++;
    $display("FAIL %s", name);
  end
endtask
