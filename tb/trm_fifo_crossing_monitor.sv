// ============================================================================
// trm_fifo_crossing_monitor.sv
// FIFO pointer crossings and beats after a reset
// ============================================================================

`timescale 1ns/1ps

module trm_fifo_crossing_monitor (
    input  logic       clk_core,
    input  logic       clk_disp,
    input  logic       rst_core_n,
    input  logic       rst_disp_n,
    input  logic       core_link_up,
    input  logic       disp_link_up,

    // pointers at both ends of their synchronizers
    input  logic [2:0] write_gray,
    input  logic [2:0] write_gray_sync,
    input  logic [2:0] read_gray,
    input  logic [2:0] read_gray_sync,

    // FIFO write, core side
    input  logic       fifo_write,
    input  logic [2:0] write_binary,

    // serializer
    input  logic       load,
    input  logic       need_next,
    input  logic [2:0] read_binary,
    input  logic [2:0] read_next,
    input  logic       row_start,
    input  logic       row_end,
    input  logic       head_frame_first,
    input  logic [3:0] head_fine,
    input  logic       pix_valid,
    input  logic       pix_ready,
    input  logic       pix_sof
);

    // Every value is taken at the rising edge of its own clock, before that
    // edge's updates, so a pair of samples spans exactly one edge.
    int unsigned errors = 0;

    function automatic int unsigned bits_turned(input logic [2:0] old_value, input logic [2:0] new_value);
        return $countones(old_value ^ new_value);
    endfunction

    function automatic logic [2:0] binary(input logic [2:0] gray);
        return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("CROSSING FAIL at %t: %s", $realtime, message);
        else if (errors == 21)
            $display("CROSSING FAIL: further failures counted, not shown");
    endtask

    // ------------------------------------------------------------------------
    // View row and k of the row that the serializer sends
    // ------------------------------------------------------------------------
    int row      = 0;
    int row_k    = 0;
    int last_row = -1;
    int last_k   = -1;

    always @(posedge clk_disp) begin
        if (rst_disp_n === 1'b1 && disp_link_up === 1'b1 && load === 1'b1) begin
            if (row_start) begin
                row_k = int'(head_fine);
                if (head_frame_first)
                    row = 0;
            end
            if (row_end) begin
                last_row = row;
                last_k   = row_k;
                row++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Edges of the sending clock
    // ------------------------------------------------------------------------
    // A synchronized pointer taken at a receiving edge holds the sending
    // pointer from before the second edge back. Between two samples it may
    // therefore move one code per sending edge in the receiving period that
    // ended two edges before. At the nominal clocks that allows the read
    // pointer one code per core edge and the write pointer two per display
    // edge, since the core can write at two edges in a row. A sending edge
    // at the same time as a receiving edge is counted in the next period,
    // where the synchronizer takes its change, whichever process runs first.
    int      core_edges [3] = '{0, 0, 0};
    int      disp_edges [3] = '{0, 0, 0};
    realtime core_edge_ns   = -1.0;
    realtime disp_edge_ns   = -1.0;

    // ------------------------------------------------------------------------
    // Display domain: read pointer, synchronized write pointer
    // ------------------------------------------------------------------------
    bit              disp_was_up    = 1'b0;
    logic [2:0]      read_gray_last;
    logic [2:0]      write_sync_last;
    longint unsigned read_steps     = 0;
    longint unsigned write_arrivals = 0;
    int              write_largest  = 0;

    always @(posedge clk_disp) begin
        if (rst_disp_n === 1'b1 && disp_link_up === 1'b1 && disp_was_up) begin
            int moved;
            moved = int'(3'(binary(write_gray_sync) - binary(write_sync_last)));
            if (bits_turned(read_gray_last, read_gray) > 1)
                fail($sformatf("read_gray turned %0d bits (%03b to %03b) at one display edge with the link up, after view row %0d with k = %0d",
                               bits_turned(read_gray_last, read_gray), read_gray_last, read_gray,
                               last_row, last_k));
            if (moved > core_edges[2])
                fail($sformatf("synchronized write pointer moved from %0d to %0d at one display edge with the link up, after %0d core edges",
                               binary(write_sync_last), binary(write_gray_sync), core_edges[2]));
            if (read_gray != read_gray_last)
                read_steps++;
            if (moved > 0)
                write_arrivals++;
            if (moved > write_largest)
                write_largest = moved;
        end
        disp_was_up     = rst_disp_n === 1'b1 && disp_link_up === 1'b1;
        read_gray_last  = read_gray;
        write_sync_last = write_gray_sync;
        if (core_edge_ns == $realtime)
            core_edges = '{1, core_edges[0] - 1, core_edges[1]};
        else
            core_edges = '{0, core_edges[0], core_edges[1]};
        disp_edges[0]++;
        disp_edge_ns = $realtime;
    end

    // ------------------------------------------------------------------------
    // Core domain: write pointer, synchronized read pointer
    // ------------------------------------------------------------------------
    bit              core_was_up   = 1'b0;
    logic [2:0]      write_gray_last;
    logic [2:0]      read_sync_last;
    longint unsigned write_steps   = 0;
    longint unsigned read_arrivals = 0;
    int              read_largest  = 0;

    always @(posedge clk_core) begin
        if (rst_core_n === 1'b1 && core_link_up === 1'b1 && core_was_up) begin
            int moved;
            moved = int'(3'(binary(read_gray_sync) - binary(read_sync_last)));
            if (bits_turned(write_gray_last, write_gray) > 1)
                fail($sformatf("write_gray turned %0d bits (%03b to %03b) at one core edge with the link up",
                               bits_turned(write_gray_last, write_gray), write_gray_last, write_gray));
            if (moved > disp_edges[2])
                fail($sformatf("synchronized read pointer moved from %0d to %0d at one core edge with the link up, after %0d display edges",
                               binary(read_sync_last), binary(read_gray_sync), disp_edges[2]));
            if (write_gray != write_gray_last)
                write_steps++;
            if (moved > 0)
                read_arrivals++;
            if (moved > read_largest)
                read_largest = moved;
        end
        core_was_up     = rst_core_n === 1'b1 && core_link_up === 1'b1;
        write_gray_last = write_gray;
        read_sync_last  = read_gray_sync;
        if (disp_edge_ns == $realtime)
            disp_edges = '{1, disp_edges[0] - 1, disp_edges[1]};
        else
            disp_edges = '{0, disp_edges[0], disp_edges[1]};
        core_edges[0]++;
        core_edge_ns = $realtime;
    end

    // ------------------------------------------------------------------------
    // FIFO entries written and not yet sent
    // ------------------------------------------------------------------------
    // An entry is fresh from its write until the read pointer passes it, and
    // every entry is stale while the display link is down, because both
    // pointers restart from 0 once it is up again.
    bit              fresh [4] = '{4{1'b0}};
    longint unsigned loads = 0;

    always @(posedge clk_core)
        if (rst_core_n === 1'b1 && fifo_write === 1'b1)
            fresh[write_binary[1:0]] = 1'b1;

    always @(posedge clk_disp) begin
        if (rst_disp_n !== 1'b1 || disp_link_up !== 1'b1) begin
            fresh = '{4{1'b0}};
        end else if (load === 1'b1) begin
            loads++;
            if (!fresh[read_binary[1:0]])
                fail($sformatf("beat loaded from FIFO entry %0d, which was already sent (pix_sof %b)",
                               read_binary[1:0], row_start && head_frame_first));
            else if (need_next && !fresh[2'(read_binary[1:0] + 2'd1)])
                fail($sformatf("beat loaded with FIFO entry %0d, which was already sent",
                               2'(read_binary[1:0] + 2'd1)));
            for (logic [2:0] pointer = read_binary; pointer != read_next; pointer++)
                fresh[pointer[1:0]] = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Beats after a core reset
    // ------------------------------------------------------------------------
    // The display side must stop within three display clocks of the fall of
    // rst_core_n (Interface Specification, section 6), so a beat taken at the
    // fourth edge or later is a fault until the link is up again. A beat that
    // the compositor held through the third edge is the only exception.
    bit              core_reset_open = 1'b0;
    int              core_reset_edge = 0;
    bit              beat_held       = 1'b0;
    bit              link_seen_down  = 1'b0;
    int unsigned     core_resets     = 0;
    int unsigned     window_beats    = 0;

    always @(negedge rst_core_n) begin
        core_resets++;
        core_reset_open = 1'b1;
        core_reset_edge = 0;
        beat_held       = 1'b0;
        link_seen_down  = 1'b0;
    end

    always @(posedge clk_disp) begin
        if (core_reset_open) begin
            bit transfer;
            core_reset_edge++;
            transfer = rst_disp_n === 1'b1 && pix_valid === 1'b1 && pix_ready === 1'b1;
            if (transfer && core_reset_edge <= 3)
                window_beats++;
            if (transfer && core_reset_edge > 3 && !beat_held) begin
                fail($sformatf("beat %0d display clocks after a core reset, past the three-clock window",
                               core_reset_edge));
                if (pix_sof === 1'b1)
                    fail($sformatf("pix_sof %0d display clocks after a core reset, with no frame requested since",
                                   core_reset_edge));
            end
            if (core_reset_edge >= 3)
                beat_held = (core_reset_edge == 3 || beat_held) && pix_valid === 1'b1 && pix_ready === 1'b0;
            if (disp_link_up !== 1'b1)
                link_seen_down = 1'b1;
            else if (link_seen_down)
                core_reset_open = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO writes after a display reset
    // ------------------------------------------------------------------------
    // The read pointer that rst_disp_n clears reaches the core side at the
    // second core edge. A FIFO write at the third or later, before the link
    // is up again, has taken its space from that pointer.
    bit              disp_reset_open = 1'b0;
    int              disp_reset_edge = 0;
    bit              core_seen_down  = 1'b0;
    int unsigned     disp_resets     = 0;

    always @(negedge rst_disp_n) begin
        disp_resets++;
        disp_reset_open = 1'b1;
        disp_reset_edge = 0;
        core_seen_down  = 1'b0;
    end

    always @(posedge clk_core) begin
        if (disp_reset_open) begin
            disp_reset_edge++;
            if (rst_core_n === 1'b1 && fifo_write === 1'b1 && disp_reset_edge > 2)
                fail($sformatf("FIFO write %0d core edges after a display reset, with the read pointer that the reset cleared",
                               disp_reset_edge));
            if (core_link_up !== 1'b1)
                core_seen_down = 1'b1;
            else if (core_seen_down)
                disp_reset_open = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    final begin
        $display("MONITOR crossing_read_steps %0d", read_steps);
        $display("MONITOR crossing_write_steps %0d", write_steps);
        $display("MONITOR crossing_read_arrivals %0d", read_arrivals);
        $display("MONITOR crossing_write_arrivals %0d", write_arrivals);
        $display("MONITOR crossing_read_largest %0d", read_largest);
        $display("MONITOR crossing_write_largest %0d", write_largest);
        $display("MONITOR crossing_loads %0d", loads);
        $display("MONITOR crossing_core_resets %0d", core_resets);
        $display("MONITOR crossing_display_resets %0d", disp_resets);
        $display("MONITOR crossing_window_beats %0d", window_beats);
        $display("MONITOR crossing_errors %0d", errors);
    end

endmodule

bind trm_top trm_fifo_crossing_monitor u_fifo_crossing_monitor (
    .clk_core         (clk_core),
    .clk_disp         (clk_disp),
    .rst_core_n       (rst_core_sync_n),
    .rst_disp_n       (rst_disp_sync_n),
    .core_link_up     (core_link_up),
    .disp_link_up     (disp_link_up),
    .write_gray       (write_gray),
    .write_gray_sync  (u_serializer.write_gray_sync),
    .read_gray        (read_gray),
    .read_gray_sync   (u_fifo_write.read_gray_sync),
    .fifo_write       (fifo_write),
    .write_binary     (u_fifo_write.write_binary),
    .load             (u_serializer.load),
    .need_next        (u_serializer.need_next),
    .read_binary      (u_serializer.read_binary),
    .read_next        (u_serializer.read_next),
    .row_start        (u_serializer.row_start),
    .row_end          (u_serializer.row_end),
    .head_frame_first (u_serializer.head_frame_first),
    .head_fine        (u_serializer.head_fine),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_sof          (pix_sof)
);
