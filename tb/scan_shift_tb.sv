// Scan shift check

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int CHAINS = 16;
  localparam int MARGIN = 64;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic [7:0] dst_valid;
  logic [511:0] dst_data;
  logic [7:0] dst_credit = '0;
  logic dst_link_up;
  logic ahb_hsel = 1'b0;
  logic [16:0] ahb_haddr = '0;
  logic ahb_htrans = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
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

  int lengths[CHAINS];
  bit inverted[CHAINS];
  int longest = 0;
  int shifts;
  logic [15:0] pattern[];
  logic [15:0] observed[];
  int errors = 0;

  // run both clocks at the shift period, in phase
  initial begin
    forever begin
      #(SHIFT_PERIOD / 2);
      core_clk = ~core_clk;
      fabric_clk = ~fabric_clk;
    end
  end

  // read the chain list
  task automatic read_chains();
    string path;
    int file;
    int number;
    int length;
    int flag;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan-shift: no chain list, give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan-shift: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", number, length, flag) == 3) begin
      if (number < 0 || number >= CHAINS) begin
        $fatal(1, "scan-shift: chain %0d in %s is out of range", number, path);
      end
      lengths[number] = length;
      inverted[number] = flag[0];
      if (length > longest) longest = length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan-shift: %s lists %0d chains, not %0d", path, count, CHAINS);
    end
    $display("scan-shift: %0d chains read from %s, the longest has %0d flops", count, path, longest);
  endtask

  // count the delay at which a chain's output repeats its input
  function automatic int measured_length(int chain, bit invert);
    for (int delay = 1; delay <= shifts - MARGIN; delay++) begin
      bit agrees = 1'b1;
      for (int cycle = delay; cycle < shifts && agrees; cycle++) begin
        if (observed[cycle][chain] !== (pattern[cycle - delay][chain] ^ invert)) agrees = 1'b0;
      end
      if (agrees) return delay;
    end
    return -1;
  endfunction

  initial begin
    read_chains();

    // drive a random pattern into every chain and record every output
    // The input changes at the falling edge and the output is sampled there too, so the zero-delay netlist sees
    // no race at the rising edge.
    shifts = longest + MARGIN;
    pattern = new[shifts];
    observed = new[shifts];
    foreach (pattern[cycle]) pattern[cycle] = 16'($urandom());
    $display("scan-shift: shifting %0d cycles with scan_en high", shifts);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge core_clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      if (cycle % 512 == 511) $display("scan-shift: %0d cycles shifted", cycle + 1);
    end

    // compare each chain with its listed length and inversion
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = measured_length(chain, inverted[chain]);
      if (length == lengths[chain]) begin
        $display("scan-shift: chain %0d passes, %0d flops%s", chain, length, inverted[chain] ? ", inverted" : "");
      end else begin
        automatic int other = measured_length(chain, !inverted[chain]);
        errors++;
        if (length > 0) begin
          $error("scan-shift: chain %0d shifts through %0d flops, the list has %0d", chain, length, lengths[chain]);
        end else if (other > 0) begin
          $error("scan-shift: chain %0d shifts through %0d flops with the opposite inversion, the list has %0d%s",
                 chain, other, lengths[chain], inverted[chain] ? " inverted" : "");
        end else begin
          $error("scan-shift: chain %0d does not return its pattern at scan_out[%0d], the list has %0d flops",
                 chain, chain, lengths[chain]);
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL (%0d chains)", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #5ms;
    $error("scan-shift: watchdog expired");
    $display("SCAN-SHIFT FAIL (watchdog)");
    $finish;
  end

endmodule
