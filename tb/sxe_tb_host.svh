// AHB-Lite master and register access

  int ahb_wait_limit = 400;
  int unsigned ahb_transfers = 0;
  int unsigned ahb_errors_seen = 0;
  event ahb_address_phase;

  // run one word transfer, cut short by a fabric reset
  task automatic ahb_transfer(input bit write, input logic [16:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    int waits;
    bit first_error;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    ahb_transfers++;

    // drive the address phase
    @(posedge fabric_clk);
    #(fabric_hold);
    ahb_hsel = 1'b1;
    ahb_htrans = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    -> ahb_address_phase;
    forever begin
      @(negedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        ahb_idle();
        aborted = 1'b1;
        return;
      end
      if (ahb_hready === 1'b1) break;
    end

    // wait out the data phase
    @(posedge fabric_clk);
    #(fabric_hold);
    ahb_hsel = 1'b0;
    ahb_htrans = 1'b0;
    ahb_haddr = rng.word();
    ahb_hwrite = rng.chance(50);
    ahb_hsize = 3'(rng.below(8));
    ahb_hwdata = write ? wdata : rng.word();
    waits = 0;
    first_error = 1'b0;
    forever begin
      @(negedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        ahb_idle();
        aborted = 1'b1;
        return;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail($sformatf("AHB response unknown at %05h", address));
      if (ahb_hreadyout === 1'b1) begin
        error = (ahb_hresp === 1'b1);
        rdata = ahb_hrdata;
        if (error && !first_error) fail($sformatf("AHB ERROR at %05h without its first cycle", address));
        if (!error && first_error) fail($sformatf("AHB ERROR at %05h withdrawn after its first cycle", address));
        break;
      end
      if (ahb_hresp === 1'b1) begin
        if (first_error) fail($sformatf("AHB ERROR first cycle repeated at %05h", address));
        first_error = 1'b1;
      end else if (first_error) fail($sformatf("AHB ERROR at %05h withdrawn", address));
      waits++;
      if (waits > ahb_wait_limit) begin
        fail($sformatf("AHB %s at %05h: no response after %0d wait states", write ? "write" : "read", address, waits));
        aborted = 1'b1;
        return;
      end
    end
    if (error) ahb_errors_seen++;
    if (!write && !error && $isunknown(rdata)) fail($sformatf("read of %05h returned unknown data %h", address, rdata));
  endtask

  // run transfers back to back, each address phase overlapping the previous data phase
  // An ERROR does not cancel the transfer behind it, which AHB-Lite allows.
  task automatic ahb_pipeline(input bit writes[$], input logic [16:0] addresses[$], input logic [31:0] wdata[$],
                              output logic [31:0] rdata[$], output bit errors[$]);
    int count;
    int issue;
    int active;
    int waits;
    bit first_error;
    count = addresses.size();
    rdata.delete();
    errors.delete();
    for (int i = 0; i < count; i++) begin
      rdata.push_back('0);
      errors.push_back(1'b0);
    end
    issue = 0;
    active = -1;
    waits = 0;
    first_error = 1'b0;
    ahb_transfers += count;
    @(posedge fabric_clk);
    #(fabric_hold);
    forever begin
      if (issue < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 1'b1;
        ahb_haddr = addresses[issue];
        ahb_hwrite = writes[issue];
        ahb_hsize = 3'b010;
      end else ahb_idle();
      if (active >= 0) ahb_hwdata = writes[active] ? wdata[active] : rng.word();
      @(negedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        fail("pipelined transfers cut by a fabric reset");
        ahb_idle();
        return;
      end
      if (active >= 0) begin
        if (ahb_hreadyout === 1'b1) begin
          errors[active] = (ahb_hresp === 1'b1);
          rdata[active] = ahb_hrdata;
          if (errors[active] && !first_error) fail($sformatf("AHB ERROR at %05h without its first cycle", addresses[active]));
          if (!errors[active] && first_error) fail($sformatf("AHB ERROR at %05h withdrawn", addresses[active]));
          if (!writes[active] && !errors[active] && $isunknown(ahb_hrdata))
            fail($sformatf("read of %05h returned unknown data", addresses[active]));
          first_error = 1'b0;
          waits = 0;
        end else begin
          if (ahb_hresp === 1'b1) first_error = 1'b1;
          waits++;
          if (waits > ahb_wait_limit) begin
            fail($sformatf("pipelined transfer at %05h: no response", addresses[active]));
            ahb_idle();
            return;
          end
        end
      end
      if (ahb_hready === 1'b1) begin
        if (issue < count) begin
          active = issue;
          issue++;
        end else active = -1;
      end
      if (active < 0 && issue >= count) break;
      @(posedge fabric_clk);
      #(fabric_hold);
    end
    ahb_idle();
    foreach (errors[i]) if (errors[i]) ahb_errors_seen++;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 1'b0;
  endtask

  // write and expect the register map's response
  task automatic host_write(logic [16:0] address, logic [31:0] data, bit after_retire = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit expect_error;
    ahb_transfer(1'b1, address, data, 3'b010, rdata, error, aborted);
    expect_error = access_error(1'b1, address, 3'b010, lanes);
    if (aborted) fail($sformatf("write of %05h aborted", address));
    else if (error != expect_error)
      fail($sformatf("write of %05h: %s response, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (!aborted && !error && model != null) begin
      model.host_write(address, data, after_retire);
      if (model.problem != "") begin
        fail({"bench model: ", model.problem});
        model.problem = "";
      end
    end
  endtask

  // read, and settle every write posted before it
  task automatic host_read(input logic [16:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    bit expect_error;
    ahb_transfer(1'b0, address, 32'd0, 3'b010, data, error, aborted);
    expect_error = access_error(1'b0, address, 3'b010, lanes);
    if (aborted) fail($sformatf("read of %05h aborted", address));
    else if (error != expect_error)
      fail($sformatf("read of %05h: %s response, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (!aborted && !error && model != null) model.settle();
  endtask

  // read and compare with the model
  task automatic check_read(logic [16:0] address, string label);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    host_read(address, data);
    expected = model.read_value(address, known);
    if (known && data !== expected)
      fail($sformatf("%s (%05h) reads %0d (%h), expected %0d (%h)", label, address, data, data, expected, expected));
  endtask

  // retry while the far domain wakes after a reset
  task automatic host_write_retry(logic [16:0] address, logic [31:0] data, output int errors);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    errors = 0;
    forever begin
      ahb_transfer(1'b1, address, data, 3'b010, rdata, error, aborted);
      if (aborted) begin
        fail($sformatf("write of %05h aborted", address));
        return;
      end
      if (!error) break;
      errors++;
      if (errors > 64) begin
        fail($sformatf("write of %05h still ERROR after %0d tries", address, errors));
        return;
      end
    end
    model.host_write(address, data);
    if (model.problem != "") begin
      fail({"bench model: ", model.problem});
      model.problem = "";
    end
  endtask

  task automatic host_read_retry(input logic [16:0] address, output logic [31:0] data, output int errors);
    bit error;
    bit aborted;
    errors = 0;
    forever begin
      ahb_transfer(1'b0, address, 32'd0, 3'b010, data, error, aborted);
      if (aborted) begin
        fail($sformatf("read of %05h aborted", address));
        return;
      end
      if (!error) break;
      errors++;
      if (errors > 64) begin
        fail($sformatf("read of %05h still ERROR after %0d tries", address, errors));
        return;
      end
    end
    model.settle();
  endtask

  // build addresses
  function automatic logic [16:0] node_address(int lane, int index);
    return NODE_BASE + 17'(lane * NODE_LANE_STRIDE + index * 4);
  endfunction

  function automatic logic [16:0] head_address(int lane, int index);
    return HEAD_BASE + 17'(lane * HEAD_LANE_STRIDE + index * 4);
  endfunction

  function automatic logic [16:0] mult_address(int lane, int code);
    return MULT_BASE + 17'(lane * MULT_LANE_STRIDE + code * 4);
  endfunction

  function automatic logic [16:0] status_address(int lane, int offset);
    return STATUS_BASE + 17'(lane * STATUS_LANE_STRIDE + offset);
  endfunction

  // write table entries
  task automatic write_node(int lane, int index, logic [38:0] word, bit after_retire = 1'b0);
    if (!model.node_high_written || model.node_high !== word[38:32]) host_write(NODE_HI_ADDR, {25'd0, word[38:32]});
    host_write(node_address(lane, index), word[31:0], after_retire);
  endtask

  task automatic write_head(int lane, int index, logic [10:0] pointer, int length, int scale);
    host_write(head_address(lane, index), make_head(pointer, 12'(length), 4'(rng.below(16)), 5'(scale)));
  endtask

  task automatic write_mult(int lane, int code, logic [15:0] value);
    host_write(mult_address(lane, code), {rng.word() >> 16, value});
  endtask

  task automatic set_ingress(bit enable);
    host_write(CTRL_ADDR, {31'd0, enable});
  endtask

  // check every counter and status word
  task automatic check_status(string label);
    note($sformatf("%s: status check", label));
    for (int lane = 0; lane < lanes; lane++) begin
      check_read(status_address(lane, 'h00), $sformatf("%s DISPATCHED[%0d]", label, lane));
      check_read(status_address(lane, 'h04), $sformatf("%s RETIRED[%0d]", label, lane));
      check_read(status_address(lane, 'h08), $sformatf("%s EVENTS[%0d]", label, lane));
      check_read(status_address(lane, 'h0C), $sformatf("%s EMPTY[%0d]", label, lane));
      check_read(status_address(lane, 'h10), $sformatf("%s LANE_FLAGS[%0d]", label, lane));
    end
    check_read(MALFORMED_ADDR, {label, " MALFORMED"});
    check_read(SEQ_GAPS_ADDR, {label, " SEQ_GAPS"});
    check_read(CREDIT_ERR_ADDR, {label, " CREDIT_ERR"});
    check_read(CTRL_ADDR, {label, " CTRL"});
    check_read(CONFIG_ADDR, {label, " CONFIG"});
  endtask

  // read LANES from CONFIG and build the model
  task automatic discover_lanes();
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    forever begin
      ahb_transfer(1'b0, CONFIG_ADDR, 32'd0, 3'b010, data, error, aborted);
      if (!error && !aborted) break;
      tries++;
      if (tries > 64) begin
        fail("CONFIG read still ERROR after the initial reset");
        return;
      end
    end
    if (data[31:4] != 0 || data[3:0] < 4 || data[3:0] > 8) begin
      fail($sformatf("CONFIG reads %h, LANES outside 4 to 8", data));
      return;
    end
    lanes = int'(data[3:0]);
    model = new(lanes, halted_series);
    note($sformatf("CONFIG: %0d lanes", lanes));
  endtask
