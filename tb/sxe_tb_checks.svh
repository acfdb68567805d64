// Interface assertions

  // count the credits the block holds, from the ports alone
  int credits_in_block[DESTINATIONS] = '{default: 0};

  always @(posedge core_clk) begin
    for (int port = 0; port < DESTINATIONS; port++) begin
      if (dst_link_up !== 1'b1) credits_in_block[port] <= 0;
      else credits_in_block[port] <= credits_in_block[port] + int'(dst_credit[port] === 1'b1)
                                     - int'(dst_valid[port] === 1'b1);
    end
  end

  // check that valid holds with stable data until ready (non-overlapped implication,
  // "SVA complex syntax", section 2)
  property ingress_held;
    @(posedge core_clk) disable iff (!checks_on)
      in_valid && !in_ready |=> in_valid && $stable(in_data);
  endproperty

  assert property (ingress_held)
    else begin
      assertion_failures++;
      $display("%t  BENCH ERROR: in_valid dropped or in_data changed before in_ready", $realtime);
    end

  // check that no port takes a transfer in reset
  property ready_needs_link;
    @(posedge core_clk) disable iff (!checks_on)
      in_ready |-> dst_link_up;
  endproperty

  assert property (ready_needs_link)
    else begin
      assertion_failures++;
      $display("%t  BENCH ERROR: in_ready high while dst_link_up is low", $realtime);
    end

  property events_need_link;
    @(posedge core_clk) disable iff (!checks_on)
      (|dst_valid) |-> dst_link_up;
  endproperty

  assert property (events_need_link)
    else begin
      assertion_failures++;
      $display("%t  BENCH ERROR: dst_valid high while dst_link_up is low", $realtime);
    end

  // check one event per credit and known event data
  for (genvar port = 0; port < DESTINATIONS; port++) begin : destination_checks
    property event_has_credit;
      @(posedge core_clk) disable iff (!checks_on)
        dst_valid[port] |-> credits_in_block[port] > 0;
    endproperty

    assert property (event_has_credit)
      else begin
        assertion_failures++;
        $display("%t  BENCH ERROR: destination %0d sent an event with no credit held", $realtime, port);
      end

    property event_data_known;
      @(posedge core_clk) disable iff (!checks_on)
        dst_valid[port] |-> !$isunknown(dst_data[64 * port +: 64]);
    endproperty

    assert property (event_data_known)
      else begin
        assertion_failures++;
        $display("%t  BENCH ERROR: destination %0d event data unknown", $realtime, port);
      end
  end

  // check that ERROR takes two cycles, HREADYOUT low then high
  property error_second_cycle;
    @(posedge fabric_clk) disable iff (!checks_on || !fabric_rst_n)
      ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout;
  endproperty

  assert property (error_second_cycle)
    else begin
      assertion_failures++;
      $display("%t  BENCH ERROR: ERROR response without its second cycle", $realtime);
    end

  property error_first_cycle;
    @(posedge fabric_clk) disable iff (!checks_on || !fabric_rst_n)
      ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout);
  endproperty

  assert property (error_first_cycle)
    else begin
      assertion_failures++;
      $display("%t  BENCH ERROR: ERROR response without its first cycle", $realtime);
    end

  property response_known;
    @(posedge fabric_clk) disable iff (!checks_on)
      !$isunknown({ahb_hreadyout, ahb_hresp});
  endproperty

  assert property (response_known)
    else begin
      assertion_failures++;
      $display("%t  BENCH ERROR: HREADYOUT or HRESP unknown", $realtime);
    end

  // check that an idle slave keeps HREADYOUT high
  property idle_slave_ready;
    @(posedge fabric_clk) disable iff (!checks_on || !fabric_rst_n)
      other_slave_busy |-> ahb_hreadyout;
  endproperty

  assert property (idle_slave_ready)
    else begin
      assertion_failures++;
      $display("%t  BENCH ERROR: HREADYOUT low during another slave's data phase", $realtime);
    end
