task automatic run_test(input string name);
  if (name == "top_smoke") fork top_smoke(); join
  else if (name == "top_unforked") top_unforked();
  else
    fail($sformatf("unknown test %s", name));
endtask

initial forever begin
  @(eye_test_go);
  if (eye_test_name == "top_eye_scan") fork top_eye_scan(); join
  else top_eye_scan_short();
  -> eye_test_done;
end
