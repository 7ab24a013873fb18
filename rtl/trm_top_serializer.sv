// ============================================================================
// trm_top_serializer.sv
// Display serializer and FIFO read pointer
// ============================================================================

module trm_top_serializer (
    input  logic          clk,
    input  logic          clk_free,
    input  logic          rst_n,

    input  logic          link_up,
    input  logic          frame_active,
    output logic          frame_end,
    output logic          flushed,

    // asynchronous FIFO
    input  logic [134:0]  storage [4],
    input  logic [2:0]    write_gray,
    output logic [2:0]    read_gray,

    // pixel stream
    output logic          pix_valid,
    input  logic          pix_ready,
    output logic [31:0]   pix_data,
    output logic          pix_sof
);

    // ------------------------------------------------------------------
    // write pointer synchronizers, on the free clock
    // ------------------------------------------------------------------
    // Three stages: a core reset clears the write pointer and the core's
    // link handshakes at once, and the handshakes pass two stages, so the
    // link is down here no later than the edge that shows the cleared
    // pointer, even when a handshake bit settles an edge late.
    logic [2:0] write_gray_second;
    logic [2:0] write_gray_sync;
    logic [2:0] write_binary;

    for (genvar b = 0; b < 3; b++) begin : g_write_sync
        trm_sync u_sync (
            .clk   (clk_free),
            .rst_n (rst_n),
            .d     (write_gray[b]),
            .q     (write_gray_second[b])
        );
    end

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            write_gray_sync <= '0;
        end else begin
            write_gray_sync <= write_gray_second;
        end
    end

    assign write_binary[2] = write_gray_sync[2];
    assign write_binary[1] = write_gray_sync[2] ^ write_gray_sync[1];
    assign write_binary[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];

    // ------------------------------------------------------------------
    // head words: E0 holds the next pixel, E1 follows it
    // ------------------------------------------------------------------
    logic [2:0]   read_binary;
    logic [2:0]   available;
    logic [134:0] head;
    logic [23:0]  next;
    logic [1:0]   next_index;

    assign available  = write_binary - read_binary;
    assign next_index = read_binary[1:0] + 2'd1;
    assign head       = storage[read_binary[1:0]];
    assign next       = storage[next_index][23:0];

    logic         head_frame_last;
    logic         head_frame_first;
    logic         head_last;
    logic [3:0]   head_fine;

    assign head_frame_last  = head[134];
    assign head_frame_first = head[133];
    assign head_last        = head[132];
    assign head_fine        = head[131:128];

    // ------------------------------------------------------------------
    // beat selection
    // ------------------------------------------------------------------
    logic         row_start;
    logic [3:0]   position;
    logic [6:0]   beat;
    logic [3:0]   pixel;
    logic         need_next;
    logic         row_end;
    logic         frame_wait;
    logic         load;
    logic [151:0] window;
    logic [31:0]  beat_data;

    // A row starts k pixels into its first word. A beat that reaches past
    // the head word also needs the first three pixels of the word after it.
    assign pixel     = row_start ? head_fine : position;
    assign need_next = (pixel > 4'd12);
    assign row_end   = (beat == 7'd127);

    // A frame starting 9 to 12 pixels into its first word needs the second
    // word one beat after the first. The slot rule can hold that word back
    // a core cycle or two behind a sweep or a stamp, which left a display
    // clock without a beat, so such a frame's first beat waits for both.
    assign frame_wait = row_start && head_frame_first && (head_fine > 4'd8) && (available < 3'd2);
    assign load       = link_up && frame_active && (!pix_valid || pix_ready) && !frame_wait
                     && (available != 3'd0) && (!need_next || (available > 3'd1));
    assign window     = {next, head[127:0]};
    assign beat_data  = window[{1'b0, pixel, 3'b000} +: 32];

    // ------------------------------------------------------------------
    // read pointer and row position
    // ------------------------------------------------------------------
    // read_binary selects the head word and may step by two at a row end.
    // The pointer shown to the core side follows it by at most one Gray
    // code per edge while the link is up, so that each of its changes
    // turns one bit. It lags by one word for the edge after such a row end,
    // which only shows the core side the FIFO fuller than it is.
    logic [2:0] read_next;
    logic [2:0] read_shown;
    logic [2:0] shown_next;

    always_comb begin
        read_next = read_binary;
        if (!link_up) begin
            read_next = 3'd0;
        end else if (load) begin
            if (row_end) begin
                read_next = read_binary + (head_last ? 3'd1 : 3'd2);
            end else if (pixel[3:2] == 2'b11) begin
                read_next = read_binary + 3'd1;
            end
        end
    end

    always_comb begin
        shown_next = read_shown;
        if (!link_up) begin
            shown_next = 3'd0;
        end else if (read_shown != read_next) begin
            shown_next = read_shown + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= '0;
            read_shown  <= '0;
            read_gray   <= '0;
            row_start   <= 1'b1;
            position    <= '0;
            beat        <= '0;
        end else begin
            read_binary <= read_next;
            read_shown  <= shown_next;
            read_gray   <= shown_next ^ (shown_next >> 1);
            if (!link_up) begin
                row_start <= 1'b1;
                position  <= '0;
                beat      <= '0;
            end else if (load) begin
                row_start <= row_end;
                position  <= pixel + 4'd4;
                beat      <= beat + 7'd1;
            end
        end
    end

    assign flushed = (read_binary == 3'd0) && row_start && (beat == 7'd0);

    // ------------------------------------------------------------------
    // output register
    // ------------------------------------------------------------------
    // A beat held on pix_valid stays until it is taken, also through a
    // reset of the core. The frame it belongs to has then ended with the
    // link, so the beat is no longer that frame's last, and taking it must
    // not end the frame that runs by then.
    logic pix_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            pix_sof   <= 1'b0;
            pix_last  <= 1'b0;
            pix_data  <= '0;
        end else if (load) begin
            pix_valid <= 1'b1;
            pix_sof   <= row_start && head_frame_first;
            pix_last  <= row_end && head_frame_last;
            pix_data  <= beat_data;
        end else begin
            if (pix_ready) begin
                pix_valid <= 1'b0;
                pix_sof   <= 1'b0;
            end
            if (pix_ready || !link_up) begin
                pix_last  <= 1'b0;
            end
        end
    end

    assign frame_end = pix_valid && pix_ready && pix_last;

endmodule
