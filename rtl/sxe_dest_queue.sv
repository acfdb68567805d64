// Destination queue

module sxe_dest_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_granted,
  output logic        room,
  output logic        dst_valid,
  output logic [63:0] dst_data,
  input  logic        dst_credit,
  output logic        credit_error
);

  import sxe_pkg::*;

  // limit that room guards
  localparam int CAPACITY = 64;
  localparam int COUNT_BITS = $clog2(CAPACITY + 1);

  // Register the credit on entry, and take it only while the port shows the
  // link up. The link rises one cycle after the reset, so a credit returned
  // before that is ignored.
  logic link_up_q;
  logic credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
      credit_q <= 1'b0;
    end
    else begin
      link_up_q <= 1'b1;
      credit_q <= dst_credit && link_up_q;
    end
  end

  // hold the queue state
  logic [1:0]            stage_count_q;
  logic                  read_pending_q;
  logic [COUNT_BITS-1:0] memory_count_q;
  logic [QUEUE_AW-1:0]   write_address_q;
  logic [QUEUE_AW-1:0]   read_address_q;
  logic [COUNT_BITS-1:0] occupancy_q;
  logic [CREDIT_W-1:0]   credits_q;

  // choose where each event goes
  logic credit_held;
  logic stage_any;
  logic memory_any;
  logic queue_empty;
  logic send;
  logic send_stage;
  logic send_bypass;
  logic in_store;
  logic in_to_stage;
  logic in_to_memory;
  logic read_issue;

  assign credit_held = credits_q != '0;
  assign stage_any = stage_count_q != 2'd0;
  assign memory_any = memory_count_q != '0;
  assign queue_empty = !stage_any && !read_pending_q && !memory_any;
  assign send = credit_held && (stage_any || (in_valid && queue_empty));
  assign send_stage = send && stage_any;
  assign send_bypass = send && !stage_any;
  assign in_store = in_valid && !send_bypass;
  assign in_to_stage = in_store && !memory_any && !read_pending_q && (stage_count_q != 2'd2 || send_stage);
  assign in_to_memory = in_store && !in_to_stage;

  // A read is issued only when its stage entry is certain to be free when the
  // word arrives, counting the entry that leaves in the same cycle. Reads never
  // touch a word written at the same edge, whose register-file data is undefined.
  assign read_issue = memory_any && ((stage_count_q + 2'(read_pending_q)) != 2'd2 || send_stage);

  // queue memory
  logic [63:0] read_data;

  sxe_queue_ram u_queue_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (in_to_memory && !rst),
    .write_address (write_address_q),
    .write_data    (in_data),
    .read          (read_issue && !rst),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  // update pointers and counts
  logic push;
  logic [COUNT_BITS-1:0] occupancy_next;

  assign push = read_pending_q || in_to_stage;
  assign occupancy_next = occupancy_q + COUNT_BITS'(in_store) - COUNT_BITS'(send_stage);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count_q <= '0;
      read_pending_q <= 1'b0;
      memory_count_q <= '0;
      write_address_q <= '0;
      read_address_q <= '0;
      occupancy_q <= '0;
      room <= 1'b0;
    end
    else begin
      stage_count_q <= stage_count_q - 2'(send_stage) + 2'(push);
      read_pending_q <= read_issue;
      memory_count_q <= memory_count_q + COUNT_BITS'(in_to_memory) - COUNT_BITS'(read_issue);
      write_address_q <= write_address_q + QUEUE_AW'(in_to_memory);
      read_address_q <= read_address_q + QUEUE_AW'(read_issue);
      occupancy_q <= occupancy_next;

      // Count the event that the crossbar grants in this cycle, which enters
      // the queue in the next one, and keep one entry for the event that it
      // may grant in the cycle in which it sees room.
      room <= (occupancy_next + COUNT_BITS'(in_granted) <= COUNT_BITS'(CAPACITY - 1));
    end
  end

  // shift the output stage, oldest in entry 0
  logic [63:0] push_data;
  logic        stage0_write;
  logic        stage1_write;
  logic        stage0_clk;
  logic        stage1_clk;
  logic [63:0] stage0_q;
  logic [63:0] stage1_q;

  assign push_data = read_pending_q ? read_data : in_data;
  assign stage0_write = (send_stage && stage_count_q == 2'd2) || (push && (send_stage ? stage_count_q == 2'd1 : stage_count_q == 2'd0));
  assign stage1_write = push && (send_stage ? stage_count_q == 2'd2 : stage_count_q == 2'd1);

  sxe_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_write && !rst),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  sxe_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_write && !rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_q <= (send_stage && stage_count_q == 2'd2) ? stage1_q : push_data;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_q <= push_data;
  end

  // load the output register from the stage or the crossbar
  logic        output_clk;
  logic [63:0] output_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dst_valid <= 1'b0;
    end
    else begin
      dst_valid <= send;
    end
  end

  sxe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send && !rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= send_stage ? stage0_q : in_data;
  end

  assign dst_data = output_q;

  // count credits, dropping one that would pass the limit
  logic credit_full;

  assign credit_full = credits_q == '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= '0;
      credit_error <= 1'b0;
    end
    else begin
      credits_q <= credits_q - CREDIT_W'(send) + CREDIT_W'(credit_q && !credit_full);
      if (credit_q && credit_full) begin
        credit_error <= 1'b1;
      end
    end
  end

endmodule
