// ============================================================================
// trm_latency_monitor.sv
// Stamp and readout latency at internal end points
// ============================================================================

`timescale 1ns/1ps

module trm_latency_monitor (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       stamp_take,
    input  logic [1:0] stamp_type,
    input  logic       clk_reorder,
    input  logic       fifo_write,
    input  logic       read_issue,
    input  logic       frame_start,
    input  logic [3:0] part_clk,
    input  logic [3:0] part_write
);

    // The stamp figure counts from the edge that takes a stamp to the edge
    // of its macro write, and the readout figure from the edge that loads
    // the first readout word of a frame into the issue register to the edge
    // of the first FIFO write. Both are taken only while one request is in
    // flight, which the latency run guarantees and other runs need not.
    longint unsigned edge_count = 0;

    always @(posedge clk_core) edge_count <= edge_count + 1;

    // ------------------------------------------------------------------------
    // Stamp
    // ------------------------------------------------------------------------
    bit              stamp_open = 1'b0;
    longint unsigned stamp_edge = 0;
    int              stamp_largest = -1;

    always @(posedge clk_core) begin
        if (rst_n && stamp_take && stamp_type == 2'b00 && !stamp_open) begin
            stamp_open = 1'b1;
            stamp_edge = edge_count;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_part
        always @(posedge part_clk[p]) begin
            if (stamp_open && part_write[p]) begin
                stamp_open = 1'b0;
                if (int'(edge_count - stamp_edge) > stamp_largest)
                    stamp_largest = int'(edge_count - stamp_edge);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------
    bit              frame_open = 1'b0;
    bit              read_open  = 1'b0;
    longint unsigned read_edge  = 0;
    int              read_largest = -1;

    always @(posedge clk_core) begin
        if (frame_start)
            frame_open = 1'b1;
        else if (frame_open && read_issue) begin
            frame_open = 1'b0;
            read_open  = 1'b1;
            read_edge  = edge_count;
        end
    end

    always @(posedge clk_reorder) begin
        if (read_open && fifo_write) begin
            read_open = 1'b0;
            if (int'(edge_count - read_edge) > read_largest)
                read_largest = int'(edge_count - read_edge);
        end
    end

    final begin
        $display("MONITOR stamp_latency %0d", stamp_largest);
        $display("MONITOR readout_latency %0d", read_largest);
    end

endmodule

bind trm_top trm_latency_monitor u_latency_monitor (
    .clk_core    (clk_core),
    .rst_n       (rst_core_sync_n),
    .stamp_take  (stamp_valid && stamp_ready),
    .stamp_type  (stamp_data[31:30]),
    .clk_reorder (clk_reorder),
    .fifo_write  (fifo_write),
    .read_issue  (read_next != 4'b0000 && reserve != 4'b0000),
    .frame_start (frame_start_west),
    .part_clk    ({u_part3.gated_clk, u_part2.gated_clk, u_part1.gated_clk, u_part0.gated_clk}),
    .part_write  ({u_part3.write_bank_select != 4'b0000 && u_part3.func_ok,
                   u_part2.write_bank_select != 4'b0000 && u_part2.func_ok,
                   u_part1.write_bank_select != 4'b0000 && u_part1.func_ok,
                   u_part0.write_bank_select != 4'b0000 && u_part0.func_ok})
);
