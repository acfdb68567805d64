// Crossbar lane input FIFO

module sxe_crossbar_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  in_dest,
  input  logic [63:0] in_data,
  output logic        head_valid,
  output logic [7:0]  head_dest,
  output logic [63:0] head_data,
  input  logic        pop
);

  // The head register is one of the DEPTH entries, so the store holds one fewer.
  localparam int SLOTS = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic                  head_valid_q;
  logic [SLOTS-1:0]      write_slot_q;
  logic [SLOTS-1:0]      read_slot_q;
  logic [COUNT_BITS-1:0] stored_q;
  logic                  stored_any;
  logic                  head_free;
  logic                  load_from_store;
  logic                  load_from_input;
  logic                  store_write;

  assign stored_any = stored_q != '0;
  assign head_free = !head_valid_q || pop;
  assign load_from_store = head_free && stored_any;
  assign load_from_input = head_free && !stored_any && in_valid;
  assign store_write = in_valid && !load_from_input;

  // track occupancy with one-hot slot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      write_slot_q <= SLOTS'(1);
      read_slot_q <= SLOTS'(1);
      stored_q <= '0;
    end
    else begin
      if (head_free) begin
        head_valid_q <= stored_any || in_valid;
      end
      if (store_write) begin
        write_slot_q <= {write_slot_q[SLOTS-2:0], write_slot_q[SLOTS-1]};
      end
      if (load_from_store) begin
        read_slot_q <= {read_slot_q[SLOTS-2:0], read_slot_q[SLOTS-1]};
      end
      stored_q <= stored_q + COUNT_BITS'(store_write) - COUNT_BITS'(load_from_store);
    end
  end

  // store the event behind a blocked or occupied head
  logic [2:0]  slot_dest [SLOTS];
  logic [63:0] slot_data [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [2:0]  dest_q;
    logic [63:0] data_q;

    sxe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (store_write && write_slot_q[slot] && !rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      dest_q <= in_dest;
      data_q <= in_data;
    end

    assign slot_dest[slot] = dest_q;
    assign slot_data[slot] = data_q;
  end

  // read the oldest stored event
  logic [2:0]  oldest_dest;
  logic [63:0] oldest_data;

  always_comb begin
    oldest_dest = '0;
    oldest_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest_dest = oldest_dest | (slot_dest[slot] & {3{read_slot_q[slot]}});
      oldest_data = oldest_data | (slot_data[slot] & {64{read_slot_q[slot]}});
    end
  end

  // load the head from the store, or straight from the input when the store is empty
  logic [2:0]  next_dest;
  logic        head_clk;
  logic [7:0]  head_dest_q;
  logic [63:0] head_data_q;

  assign next_dest = stored_any ? oldest_dest : in_dest;

  sxe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((load_from_store || load_from_input) && !rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_dest_q <= 8'(1) << next_dest;
    head_data_q <= stored_any ? oldest_data : in_data;
  end

  assign head_valid = head_valid_q;
  assign head_dest = head_dest_q;
  assign head_data = head_data_q;

endmodule
