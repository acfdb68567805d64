// Memory accesses in the power window
`timescale 1ns / 1ps
module memory_access_monitor;
  localparam int LANES = 8;
  localparam int DESTS = 8;

  real from_ns;
  real to_ns;
  longint window_edges = 0;
  longint head_edges [LANES];
  longint head_reads [LANES];
  longint head_writes [LANES];
  longint node_edges [LANES];
  longint node_reads [LANES];
  longint node_writes [LANES];
  longint queue_edges [DESTS];
  longint queue_writes [DESTS];
  longint queue_reads [DESTS];

  // Count an edge at from_ns < t <= to_ns, as sign-off counts the toggles of its activity window.
  function automatic bit inside_window();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction

  initial begin
    if (!$value$plusargs("memory_from_ns=%f", from_ns) || !$value$plusargs("memory_to_ns=%f", to_ns)) begin
      $fatal(1, "memory_access_monitor: +memory_from_ns and +memory_to_ns must give the window");
    end
    for (int index = 0; index < LANES; index++) begin
      head_edges[index] = 0;
      head_reads[index] = 0;
      head_writes[index] = 0;
      node_edges[index] = 0;
      node_reads[index] = 0;
      node_writes[index] = 0;
    end
    for (int index = 0; index < DESTS; index++) begin
      queue_edges[index] = 0;
      queue_writes[index] = 0;
      queue_reads[index] = 0;
    end
  end

  always @(posedge sxe_tb.core_clk) begin
    if (inside_window()) window_edges++;
  end

  // Sample each wrapper's enables at its own clock edge, before the edge's updates land, as the memory does.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge sxe_tb.dut.u_ingress.g_head[lane].u_head_ram.clk) begin
      if (inside_window()) begin
        head_edges[lane]++;
        if (sxe_tb.dut.u_ingress.g_head[lane].u_head_ram.enable === 1'b1) begin
          if (sxe_tb.dut.u_ingress.g_head[lane].u_head_ram.write === 1'b1) head_writes[lane]++;
          else head_reads[lane]++;
        end
      end
    end

    always @(posedge sxe_tb.dut.g_lane[lane].u_lane.u_node_ram.clk) begin
      if (inside_window()) begin
        node_edges[lane]++;
        if (sxe_tb.dut.g_lane[lane].u_lane.u_node_ram.enable === 1'b1) begin
          if (sxe_tb.dut.g_lane[lane].u_lane.u_node_ram.write === 1'b1) node_writes[lane]++;
          else node_reads[lane]++;
        end
      end
    end
  end

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest
    always @(posedge sxe_tb.dut.g_dest[dest].u_dest_queue.u_queue_ram.clk) begin
      if (inside_window()) begin
        queue_edges[dest]++;
        if (sxe_tb.dut.g_dest[dest].u_dest_queue.u_queue_ram.write === 1'b1) queue_writes[dest]++;
        if (sxe_tb.dut.g_dest[dest].u_dest_queue.u_queue_ram.read === 1'b1) queue_reads[dest]++;
      end
    end
  end

  final begin
    longint edges;
    longint reads;
    longint writes;

    $display("MEMORY-ACCESSES window from_ns %0.3f to_ns %0.3f end_ns %0.3f core_edges %0d",
             from_ns, to_ns, $realtime, window_edges);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("MEMORY-ACCESSES instance u_ingress.g_head[%0d].u_head_ram kind head_table pin clk edges %0d reads %0d writes %0d",
               lane, head_edges[lane], head_reads[lane], head_writes[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("MEMORY-ACCESSES instance g_lane[%0d].u_lane.u_node_ram kind node_memory pin clk edges %0d reads %0d writes %0d",
               lane, node_edges[lane], node_reads[lane], node_writes[lane]);
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      $display("MEMORY-ACCESSES instance g_dest[%0d].u_dest_queue.u_queue_ram kind queue_memory pin wclk edges %0d reads 0 writes %0d",
               dest, queue_edges[dest], queue_writes[dest]);
      $display("MEMORY-ACCESSES instance g_dest[%0d].u_dest_queue.u_queue_ram kind queue_memory pin rclk edges %0d reads %0d writes 0",
               dest, queue_edges[dest], queue_reads[dest]);
    end

    // totals by memory kind and clock pin
    edges = 0;
    reads = 0;
    writes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      edges += head_edges[lane];
      reads += head_reads[lane];
      writes += head_writes[lane];
    end
    $display("MEMORY-ACCESSES kind head_table pin clk instances %0d edges %0d reads %0d writes %0d",
             LANES, edges, reads, writes);
    edges = 0;
    reads = 0;
    writes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      edges += node_edges[lane];
      reads += node_reads[lane];
      writes += node_writes[lane];
    end
    $display("MEMORY-ACCESSES kind node_memory pin clk instances %0d edges %0d reads %0d writes %0d",
             LANES, edges, reads, writes);
    edges = 0;
    reads = 0;
    writes = 0;
    for (int dest = 0; dest < DESTS; dest++) begin
      edges += queue_edges[dest];
      reads += queue_reads[dest];
      writes += queue_writes[dest];
    end
    $display("MEMORY-ACCESSES kind queue_memory pin wclk instances %0d edges %0d reads 0 writes %0d",
             DESTS, edges, writes);
    $display("MEMORY-ACCESSES kind queue_memory pin rclk instances %0d edges %0d reads %0d writes 0",
             DESTS, edges, reads);
  end
endmodule
