// Traffic window of a bench run, for the power window of the sign-off configurations.
// A second top beside the bench: it watches the block's ports through the bench's hierarchy and
// changes nothing. It prints the core clock edge that accepts the first message (in_valid and
// in_ready high) and the last core clock edge with an event at a destination port (any dst_valid),
// in ns of simulated time, and the edges counted between them.
`timescale 1ns / 1ps
module power_window_monitor;
  realtime first_accept = -1.0;
  realtime last_event = -1.0;
  realtime first_event = -1.0;
  longint accepted = 0;
  longint events = 0;

  always @(posedge sxe_tb.core_clk) begin
    if (sxe_tb.core_rst_n === 1'b1 && sxe_tb.in_valid === 1'b1 && sxe_tb.in_ready === 1'b1) begin
      if (first_accept < 0.0) first_accept = $realtime;
      accepted++;
    end
    if (sxe_tb.core_rst_n === 1'b1 && |sxe_tb.dst_valid === 1'b1) begin
      if (first_event < 0.0) first_event = $realtime;
      last_event = $realtime;
      events += $countones(sxe_tb.dst_valid);
    end
  end

  final begin
    $display("POWER-WINDOW first_accept_ns %0.3f first_event_ns %0.3f last_event_ns %0.3f accepted %0d events %0d",
             first_accept, first_event, last_event, accepted, events);
  end
endmodule
