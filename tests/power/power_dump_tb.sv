`timescale 1ns/1ps

module power_dump_tb;

  tpe_tb bench ();

  longint window_start_ns;
  longint window_end_ns;

  // The simulator records activity from the window start, and the run stops at the window end, so
  // the record spans the window alone. The bench's own verdict comes from a run to its end.
  initial begin
    if ($value$plusargs("window_end_ns=%d", window_end_ns)) begin
      if (!$value$plusargs("window_start_ns=%d", window_start_ns)) begin
        $fatal(1, "+window_end_ns needs +window_start_ns");
      end
      if (window_end_ns <= window_start_ns) begin
        $fatal(1, "window end %0d ns is not after its start %0d ns", window_end_ns, window_start_ns);
      end
      #(window_start_ns * 1ns);
      $display("FIGURE dump_start_ns %0d", longint'($realtime));
      #((window_end_ns - window_start_ns) * 1ns);
      $display("FIGURE dump_end_ns %0d", longint'($realtime));
      $finish;
    end
  end

endmodule
