// ============================================================================
// trm_top_fifo_write.sv
// Asynchronous FIFO storage and write pointer, core side
// ============================================================================

module trm_top_fifo_write (
    input  logic          clk,
    input  logic          clk_free,
    input  logic          rst_n,
    input  logic          test_mode,

    input  logic          write,
    input  logic [134:0]  entry,
    output logic          space,

    // flush to empty while the display link is down
    input  logic          flush,
    output logic          empty_pointer,

    // pointers across the domains
    output logic [2:0]    write_gray,
    input  logic [2:0]    read_gray,

    // storage, read in the display domain
    output logic [134:0]  storage [4]
);

    logic [2:0] write_binary;
    logic [2:0] write_next;
    logic [2:0] read_gray_sync;
    logic [2:0] read_binary;
    logic [2:0] used;

    // ------------------------------------------------------------------
    // read pointer synchronizers, on the free clock
    // ------------------------------------------------------------------
    // Three stages: a display reset clears the read pointer and the
    // display's link handshakes at once, and the handshakes pass two
    // stages, so the link is down here no later than the edge that shows
    // the cleared pointer, even when a handshake bit settles an edge late.
    logic [2:0] read_gray_second;

    for (genvar b = 0; b < 3; b++) begin : g_read_sync
        trm_sync u_sync (
            .clk   (clk_free),
            .rst_n (rst_n),
            .d     (read_gray[b]),
            .q     (read_gray_second[b])
        );
    end

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            read_gray_sync <= '0;
        end else begin
            read_gray_sync <= read_gray_second;
        end
    end

    assign read_binary[2] = read_gray_sync[2];
    assign read_binary[1] = read_gray_sync[2] ^ read_gray_sync[1];
    assign read_binary[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];

    // A stale read pointer only shows the FIFO fuller than it is.
    assign used  = write_binary - read_binary;
    assign space = (used < 3'd4);

    // ------------------------------------------------------------------
    // write pointer
    // ------------------------------------------------------------------
    always_comb begin
        write_next = write_binary;
        if (flush) begin
            write_next = 3'd0;
        end else if (write) begin
            write_next = write_binary + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end
    end

    assign empty_pointer = (write_binary == 3'd0);

    // ------------------------------------------------------------------
    // storage
    // ------------------------------------------------------------------
    // one clock gate per entry in place of enable multiplexers
    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic         entry_clk;
        logic [134:0] word;

        trm_clock_gate u_entry_gate (
            .clk         (clk_free),
            .enable      (write && (write_binary[1:0] == 2'(e))),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= entry;
        end

        assign storage[e] = word;
    end

endmodule
