// ============================================================================
// trm_readout_delay_monitor.sv
// Readout word delay from issue to FIFO write
// ============================================================================

`timescale 1ns/1ps

module trm_readout_delay_monitor (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       clk_reorder,
    input  logic       frame_start,
    input  logic [3:0] reserve,
    input  logic [3:0] response_valid,
    input  logic [3:0] slot_pop,
    input  logic       link_up,
    input  logic       fifo_write,
    input  logic       fifo_space
);

    // Edges are counted as in trm_latency_monitor, from the edge that loads
    // a word into the issue register. Each partition answers in its own
    // issue order and the reorder buffer pops each partition's slots in
    // order, so queues per partition pair every word with its response and
    // its pop. A pop while the link is down drops the word, and only a pop
    // with the link up is a FIFO write.
    typedef struct {
        longint unsigned issued;
        longint unsigned index;
    } word_t;

    longint unsigned edge_count = 0;

    always @(posedge clk_core) edge_count <= edge_count + 1;

    word_t           sent [4][$];
    word_t           held [4][$];
    longint unsigned issue_count = 0;
    longint unsigned write_count = 0;
    longint unsigned drop_count  = 0;

    int fifo_largest  = -1;
    int fifo_smallest = -1;
    int part_largest  [4] = '{-1, -1, -1, -1};
    int part_smallest [4] = '{-1, -1, -1, -1};

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------
    longint unsigned frame_first = 0;
    bit              frame_seen  = 1'b0;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                sent[p].delete();
                held[p].delete();
            end
            frame_seen = 1'b0;
        end else begin
            if (frame_start) begin
                frame_first = issue_count;
                frame_seen  = 1'b1;
            end
            for (int p = 0; p < 4; p++) begin
                if (reserve[p]) begin
                    sent[p].push_back('{issued: edge_count, index: issue_count});
                    issue_count++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame start margin
    // ------------------------------------------------------------------------
    // The gap from the second to the third FIFO write of a frame, the two
    // words that the first beats need. A frame whose FIFO was full or whose
    // link was down in that gap is not counted, because the display side
    // and not the readout then sets the gap.
    int              third_gap_largest = -1;
    int              frame_count = 0;
    longint unsigned second_edge = 0;
    bit              third_open  = 1'b0;
    bit              third_clean = 1'b0;

    always @(posedge clk_core)
        if (third_open && !(fifo_space && link_up))
            third_clean = 1'b0;

    // ------------------------------------------------------------------------
    // Response, FIFO write and drop
    // ------------------------------------------------------------------------
    always @(posedge clk_reorder) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                if (slot_pop[p] && held[p].size() > 0) begin
                    word_t word;
                    int    wait_edges;

                    word = held[p].pop_front();
                    wait_edges = int'(edge_count - word.issued);
                    if (!link_up) begin
                        drop_count++;
                    end else if (fifo_write) begin
                        write_count++;
                        if (wait_edges > fifo_largest)
                            fifo_largest = wait_edges;
                        if (fifo_smallest < 0 || wait_edges < fifo_smallest)
                            fifo_smallest = wait_edges;

                        if (frame_seen && word.index == frame_first + 1) begin
                            second_edge = edge_count;
                            third_open  = 1'b1;
                            third_clean = 1'b1;
                        end
                        if (frame_seen && word.index == frame_first + 2 && third_open) begin
                            third_open = 1'b0;
                            if (third_clean) begin
                                frame_count++;
                                if (int'(edge_count - second_edge) > third_gap_largest)
                                    third_gap_largest = int'(edge_count - second_edge);
                            end
                        end
                    end
                end

                if (response_valid[p] && sent[p].size() > 0) begin
                    word_t word;
                    int    wait_edges;

                    word = sent[p].pop_front();
                    held[p].push_back(word);
                    wait_edges = int'(edge_count - word.issued);
                    if (wait_edges > part_largest[p])
                        part_largest[p] = wait_edges;
                    if (part_smallest[p] < 0 || wait_edges < part_smallest[p])
                        part_smallest[p] = wait_edges;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------
    // The readout delay of a partition is its largest issue to response
    // time above its smallest, which is the fixed path of that partition.
    final begin
        int delay = -1;

        for (int p = 0; p < 4; p++)
            if (part_largest[p] >= 0 && part_largest[p] - part_smallest[p] > delay)
                delay = part_largest[p] - part_smallest[p];
        $display("MONITOR readout_words %0d", write_count);
        $display("MONITOR readout_dropped %0d", drop_count);
        $display("MONITOR readout_fifo_smallest %0d", fifo_smallest);
        $display("MONITOR readout_fifo_largest %0d", fifo_largest);
        $display("MONITOR readout_delay %0d", delay);
        $display("MONITOR readout_frames %0d", frame_count);
        $display("MONITOR readout_third_gap %0d", third_gap_largest);
    end

endmodule

bind trm_top trm_readout_delay_monitor u_readout_delay_monitor (
    .clk_core       (clk_core),
    .rst_n          (rst_core_sync_n),
    .clk_reorder    (clk_reorder),
    .frame_start    (frame_start_west),
    .reserve        (reserve),
    .response_valid (response_valid),
    .slot_pop       (slot_pop),
    .link_up        (core_link_up),
    .fifo_write     (fifo_write),
    .fifo_space     (fifo_space)
);
