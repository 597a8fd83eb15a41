// Workload port dump

module dump_ports;

  string path;

  // Record the ports of the tile under test into the file that +vcd= names
  initial begin
    if (!$value$plusargs("vcd=%s", path)) path = "workload_ports.vcd";
    $dumpfile(path);
    $dumpvars(1, mxu_tb.dut);
  end

endmodule
