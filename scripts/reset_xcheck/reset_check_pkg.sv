package reset_check_pkg;

  // set by the testbench once the resets have been released
  bit checking;
  int failures;
  int reported;

  function automatic void expect_known(string name, logic [63:0] value, int width = 1);
    string bits;
    if (!checking || !$isunknown(value)) begin
      return;
    end
    failures++;
    if (reported < 20) begin
      reported++;
      bits = $sformatf("%b", value);
      $display("%t unknown %s = %s", $realtime, name, bits.substr(64 - width, 63));
    end
  endfunction

  function automatic void expect_equal(string name, logic [31:0] value, logic [31:0] expected);
    if (value === expected) begin
      return;
    end
    failures++;
    $display("%t %s = %h, expected %h", $realtime, name, value, expected);
  endfunction

endpackage
