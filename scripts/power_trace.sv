`timescale 1ns/1ps

module power_trace;

  tfa_tb bench ();

  string vcd_file = "power_trace.vcd";
  longint from_ns = 0;
  longint to_ns = -1;

  initial begin
    void'($value$plusargs("trace_vcd=%s", vcd_file));
    void'($value$plusargs("trace_from_ns=%d", from_ns));
    void'($value$plusargs("trace_to_ns=%d", to_ns));
    if (to_ns >= 0 && to_ns <= from_ns) $fatal(1, "power_trace: trace_to_ns %0d is not after trace_from_ns %0d", to_ns, from_ns);

    // the dump opens at the window start, so the first values are the state before its first edge
    #(from_ns * 1ns);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    $display("power_trace: dump of %m.bench.dut from %0d ns into %s", from_ns, vcd_file);

    if (to_ns >= 0) begin
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $dumpoff;
      $display("power_trace: dump stopped at %0d ns", to_ns);
    end
  end

endmodule
