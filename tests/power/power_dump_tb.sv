`timescale 1ns/1ps

module power_dump_tb;

  tpe_tb bench ();

  string activity_file;
  longint window_start_ns;
  longint window_end_ns;

  // The activity file is opened at the window start and the run stops at the window end, so the
  // file's duration is the window itself. The bench's own result comes from a run without dump.
  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("window_start_ns=%d", window_start_ns) || !$value$plusargs("window_end_ns=%d", window_end_ns)) begin
        $fatal(1, "+activity needs +window_start_ns and +window_end_ns");
      end
      if (window_end_ns <= window_start_ns) begin
        $fatal(1, "window end %0d ns is not after its start %0d ns", window_end_ns, window_start_ns);
      end
      #(window_start_ns * 1ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      $display("FIGURE dump_start_ns %0d", longint'($realtime));
      #((window_end_ns - window_start_ns) * 1ns);
      $display("FIGURE dump_end_ns %0d", longint'($realtime));
      $finish;
    end
  end

endmodule
