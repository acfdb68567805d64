// Reset state check

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.714ns;
  localparam realtime FABRIC_PERIOD = 2.5ns;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int LINK_UP_CYCLES = 8;
  localparam int WATCH_CORE_CYCLES = 96;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic [7:0] dst_valid;
  logic [511:0] dst_data;
  logic [7:0] dst_credit;
  logic dst_link_up;
  logic ahb_hsel;
  logic [16:0] ahb_haddr;
  logic ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  margilan_sxe dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .dst_valid     (dst_valid),
    .dst_data      (dst_data),
    .dst_credit    (dst_credit),
    .dst_link_up   (dst_link_up),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  int errors = 0;
  bit released = 1'b0;
  realtime release_time;
  int core_cycles_after = 0;
  int link_up_cycle = -1;
  realtime fabric_phase;

  // run the clocks
  // The fabric clock starts at a phase drawn from the seed, because the two clocks are asynchronous.
  initial begin
    forever begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_phase = $urandom_range(2499, 1) * 1ps;
    #(fabric_phase);
    forever begin
      #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end
  end

  // report one failed rule
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("reset-x: %s at %0.3f ns", message, $realtime);
    end
  endfunction

  // check every control output for X and Z
  function automatic void check_known(string when);
    if ($isunknown(in_ready)) fail($sformatf("in_ready is %b %s", in_ready, when));
    if ($isunknown(dst_valid)) fail($sformatf("dst_valid is %b %s", dst_valid, when));
    if ($isunknown(dst_link_up)) fail($sformatf("dst_link_up is %b %s", dst_link_up, when));
    if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b %s", ahb_hreadyout, when));
    if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b %s", ahb_hresp, when));
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b %s", scan_out, when));
  endfunction

  // check the idle values that the ports must show with no traffic
  function automatic void check_idle(string when);
    if (in_ready !== 1'b0) fail($sformatf("in_ready is %b, not 0, %s", in_ready, when));
    if (dst_valid !== 8'h00) fail($sformatf("dst_valid is %b, not 0, %s", dst_valid, when));
    if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b, not 1, %s", ahb_hreadyout, when));
    if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b, not 0, %s", ahb_hresp, when));
  endfunction

  // watch the core side after the release
  always @(negedge core_clk) begin
    if (released && $realtime > release_time) begin
      core_cycles_after++;
      check_known($sformatf("%0d core cycles after the release", core_cycles_after));
      check_idle($sformatf("%0d core cycles after the release", core_cycles_after));
      if (dst_link_up === 1'b1 && link_up_cycle < 0) begin
        link_up_cycle = core_cycles_after;
        $display("reset-x: dst_link_up rose %0d core cycles after the release", link_up_cycle);
      end
      if (core_cycles_after > LINK_UP_CYCLES && dst_link_up !== 1'b1) begin
        fail($sformatf("dst_link_up is %b %0d core cycles after the release", dst_link_up, core_cycles_after));
      end
    end
  end

  // watch the fabric side after the release
  always @(negedge fabric_clk) begin
    if (released && $realtime > release_time) begin
      check_known("at a fabric clock edge after the release");
      check_idle("at a fabric clock edge after the release");
    end
  end

  initial begin
    realtime reset_length;

    // drive idle inputs
    // Data inputs get random known values, so that only the state of the block can leave an output unknown.
    scan_en = 1'b0;
    scan_in = 16'($urandom());
    in_valid = 1'b0;
    in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    dst_credit = 8'h00;
    ahb_hsel = 1'b0;
    ahb_haddr = 17'($urandom());
    ahb_htrans = 1'b0;
    ahb_hwrite = 1'($urandom());
    ahb_hsize = 3'b010;
    ahb_hwdata = $urandom();
    ahb_hready = 1'b1;

    // assert both resets for the minimum length
    reset_length = CORE_RESET_CYCLES * CORE_PERIOD;
    if (FABRIC_RESET_CYCLES * FABRIC_PERIOD > reset_length) begin
      reset_length = FABRIC_RESET_CYCLES * FABRIC_PERIOD;
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("reset-x: both resets asserted for %0.3f ns, fabric clock phase %0.3f ns", reset_length, fabric_phase);
    #(reset_length);

    // check the outputs as the resets end
    check_known("at the end of the reset");
    check_idle("at the end of the reset");
    if (dst_link_up !== 1'b0) fail($sformatf("dst_link_up is %b, not 0, at the end of the reset", dst_link_up));
    $display("reset-x: at the release in_ready=%b dst_valid=%b dst_link_up=%b hreadyout=%b hresp=%b scan_out=%b",
             in_ready, dst_valid, dst_link_up, ahb_hreadyout, ahb_hresp, scan_out);

    // release both and watch the idle block
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
    $display("reset-x: resets released at %0.3f ns", $realtime);
    wait (core_cycles_after == WATCH_CORE_CYCLES);
    #(CORE_PERIOD / 4);
    $display("reset-x: watched %0d core cycles, scan_out=%b", core_cycles_after, scan_out);

    if (link_up_cycle < 0) fail("dst_link_up never rose");
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #10us;
    $error("reset-x: watchdog expired");
    $display("RESET-X FAIL (watchdog)");
    $finish;
  end

endmodule
