// ----------------------------------------------------------------------------
// power_window.sv
// Activity dump window beside the precoder testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module power_window;

  realtime from_ns    = 0.0;
  realtime to_ns      = 0.0;
  realtime first_beat = -1.0;
  realtime last_beat  = -1.0;
  string   file;

  // The SAIF writer of Verilator ignores $dumpoff, so the dump opens at the
  // window start and the run ends at the window end.
  initial begin
    if ($value$plusargs("power_file=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER FAIL window not given");
        $finish;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, precoder_tb.dut);
      $display("POWER dump opened at %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $display("POWER dump closed at %0.3f ns", $realtime);
      $finish;
    end
  end

  // antenna data beats
  always @(posedge precoder_tb.core_clk) begin
    if (precoder_tb.antenna_tvalid && precoder_tb.antenna_tready && !precoder_tb.antenna_tuser) begin
      if (first_beat < 0.0)
        first_beat = $realtime;
      last_beat = $realtime;
    end
  end

  final $display("POWER data beats from %0.3f to %0.3f ns", first_beat, last_beat);

endmodule
