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
    input  logic       rst_core_port_n,
    input  logic       rst_disp_port_n,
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
    input  logic [6:0] beat,
    input  logic       pix_valid,
    input  logic       pix_ready,
    input  logic       pix_sof,
    input  logic       pix_frame_ready,
    input  logic       frame_active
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
    // Synchronizer stages
    // ------------------------------------------------------------------------
    // The make target gives the stage count of the pointer synchronizers of
    // the RTL under test (2 up to release 1.5, 3 from release 1.6). A run
    // without it cannot be judged.
    localparam int STAGES_MOST = 4;

    int stages = 0;

    initial begin
        if (!$value$plusargs("crossing_stages=%d", stages) || stages < 2 || stages > STAGES_MOST)
            fail($sformatf("+crossing_stages missing or out of range (%0d)", stages));
        $display("MONITOR crossing_stages %0d", stages);
    end

    // ------------------------------------------------------------------------
    // Edges of the sending clock
    // ------------------------------------------------------------------------
    // A synchronizer of N stages shows at a receiving edge the sending
    // pointer that its first stage took N edges before. Between two samples
    // the synchronized pointer may therefore move one code per sending edge
    // in the receiving period that ended N edges before. At the nominal
    // clocks that allows the read pointer one code per core edge and the
    // write pointer two per display edge, since the core can write at two
    // edges in a row. A sending edge at the same time as a receiving edge is
    // counted in the next period, where the first stage takes its change,
    // whichever process runs first.
    int      core_edges [STAGES_MOST + 1] = '{default: 0};
    int      disp_edges [STAGES_MOST + 1] = '{default: 0};
    realtime core_edge_ns = -1.0;
    realtime disp_edge_ns = -1.0;

    // Sending pointer as each receiving edge took it, newest first, and the
    // receiving domain's reset over the same edges
    logic [2:0] write_taken [STAGES_MOST + 1];
    logic [2:0] read_taken  [STAGES_MOST + 1];
    bit         disp_ran    [STAGES_MOST + 1] = '{default: 1'b0};
    bit         core_ran    [STAGES_MOST + 1] = '{default: 1'b0};

    function automatic bit stage_history_valid(input bit ran [STAGES_MOST + 1], input int count);
        for (int index = 0; index <= count; index++)
            if (!ran[index])
                return 1'b0;
        return 1'b1;
    endfunction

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
        for (int index = STAGES_MOST; index > 0; index--) begin
            write_taken[index] = write_taken[index - 1];
            disp_ran[index]    = disp_ran[index - 1];
        end
        write_taken[0] = write_gray;
        disp_ran[0]    = rst_disp_n === 1'b1;
        if (stages > 0 && stage_history_valid(disp_ran, stages) && !$isunknown(write_taken[stages])
            && write_gray_sync !== write_taken[stages])
            fail($sformatf("synchronized write pointer is %0d, the write pointer %0d display edges before was %0d (+crossing_stages=%0d)",
                           binary(write_gray_sync), stages, binary(write_taken[stages]), stages));

        if (rst_disp_n === 1'b1 && disp_link_up === 1'b1 && disp_was_up && stages > 0) begin
            int moved;
            moved = int'(3'(binary(write_gray_sync) - binary(write_sync_last)));
            if (bits_turned(read_gray_last, read_gray) > 1)
                fail($sformatf("read_gray turned %0d bits (%03b to %03b) at one display edge with the link up, after view row %0d with k = %0d",
                               bits_turned(read_gray_last, read_gray), read_gray_last, read_gray,
                               last_row, last_k));
            if (moved > core_edges[stages])
                fail($sformatf("synchronized write pointer moved from %0d to %0d at one display edge with the link up, after %0d core edges",
                               binary(write_sync_last), binary(write_gray_sync), core_edges[stages]));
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
        for (int index = STAGES_MOST; index > 1; index--)
            core_edges[index] = core_edges[index - 1];
        if (core_edge_ns == $realtime) begin
            core_edges[1] = core_edges[0] - 1;
            core_edges[0] = 1;
        end else begin
            core_edges[1] = core_edges[0];
            core_edges[0] = 0;
        end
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
        for (int index = STAGES_MOST; index > 0; index--) begin
            read_taken[index] = read_taken[index - 1];
            core_ran[index]   = core_ran[index - 1];
        end
        read_taken[0] = read_gray;
        core_ran[0]   = rst_core_n === 1'b1;
        if (stages > 0 && stage_history_valid(core_ran, stages) && !$isunknown(read_taken[stages])
            && read_gray_sync !== read_taken[stages])
            fail($sformatf("synchronized read pointer is %0d, the read pointer %0d core edges before was %0d (+crossing_stages=%0d)",
                           binary(read_gray_sync), stages, binary(read_taken[stages]), stages));

        if (rst_core_n === 1'b1 && core_link_up === 1'b1 && core_was_up && stages > 0) begin
            int moved;
            moved = int'(3'(binary(read_gray_sync) - binary(read_sync_last)));
            if (bits_turned(write_gray_last, write_gray) > 1)
                fail($sformatf("write_gray turned %0d bits (%03b to %03b) at one core edge with the link up",
                               bits_turned(write_gray_last, write_gray), write_gray_last, write_gray));
            if (moved > disp_edges[stages])
                fail($sformatf("synchronized read pointer moved from %0d to %0d at one core edge with the link up, after %0d display edges",
                               binary(read_sync_last), binary(read_gray_sync), disp_edges[stages]));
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
        for (int index = STAGES_MOST; index > 1; index--)
            disp_edges[index] = disp_edges[index - 1];
        if (disp_edge_ns == $realtime) begin
            disp_edges[1] = disp_edges[0] - 1;
            disp_edges[0] = 1;
        end else begin
            disp_edges[1] = disp_edges[0];
            disp_edges[0] = 0;
        end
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
    // Loads after a core reset
    // ------------------------------------------------------------------------
    // The display side learns of a core reset through its link synchronizers
    // and may load beats of the aborted frame at the first three display
    // edges after the fall of rst_core_n (Interface Specification, section
    // 6). A load at the fourth edge or later is a fault until the link has
    // been down and up again. A beat loaded by the third edge stays on
    // pix_valid until it is taken, at any edge.
    localparam int CORE_RESET_LOAD_EDGES = 3;

    bit          core_reset_open = 1'b0;
    realtime     core_reset_ns   = 0.0;
    int          core_reset_edge = 0;
    bit          link_seen_down  = 1'b0;
    int unsigned core_resets     = 0;
    int unsigned window_loads    = 0;
    int          window_edge     = 0;

    always @(negedge rst_core_n) begin
        core_resets++;
        core_reset_open = 1'b1;
        core_reset_ns   = $realtime;
        core_reset_edge = 0;
        link_seen_down  = 1'b0;
    end

    always @(posedge clk_disp) begin
        if (core_reset_open && $realtime > core_reset_ns) begin
            core_reset_edge++;
            if (rst_disp_n === 1'b1 && load === 1'b1) begin
                if (core_reset_edge <= CORE_RESET_LOAD_EDGES) begin
                    window_loads++;
                    if (core_reset_edge > window_edge)
                        window_edge = core_reset_edge;
                end else begin
                    fail($sformatf("beat loaded %0d display clocks after a core reset, past the three-clock window",
                                   core_reset_edge));
                    if (row_start && head_frame_first)
                        fail($sformatf("pix_sof %0d display clocks after a core reset, with no frame requested since",
                                       core_reset_edge));
                end
            end
            if (disp_link_up !== 1'b1)
                link_seen_down = 1'b1;
            else if (link_seen_down)
                core_reset_open = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Beats taken
    // ------------------------------------------------------------------------
    // Every load gets a number, and the beat on pix_data carries the number,
    // frame, view row and beat index of the load that put it there. A
    // transfer with no load since the one before, or of the same beat of a
    // frame as the one before, takes a beat twice.
    longint unsigned load_number      = 0;
    longint unsigned shown_number     = 0;
    longint unsigned taken_number     = 0;
    int              load_frame       = 0;
    int              load_row         = 0;
    int              shown_frame      = -1;
    int              shown_row        = -1;
    int              shown_beat       = -1;
    int              taken_frame      = -1;
    int              taken_row        = -1;
    int              taken_beat       = -1;
    longint unsigned transfers        = 0;

    always @(posedge clk_disp) begin
        if (rst_disp_n !== 1'b1) begin
            shown_number = 0;
            taken_number = 0;
            taken_frame  = -1;
        end else begin
            if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
                transfers++;
                if (shown_number == taken_number)
                    fail($sformatf("beat taken twice: a transfer with no load since the one before (frame %0d, view row %0d, beat %0d)",
                                   shown_frame, shown_row, shown_beat));
                else if (shown_frame == taken_frame && shown_row == taken_row && shown_beat == taken_beat)
                    fail($sformatf("beat taken twice: frame %0d, view row %0d, beat %0d again",
                                   shown_frame, shown_row, shown_beat));
                taken_number = shown_number;
                taken_frame  = shown_frame;
                taken_row    = shown_row;
                taken_beat   = shown_beat;
            end
            if (disp_link_up === 1'b1 && load === 1'b1) begin
                load_number++;
                if (row_start && head_frame_first)
                    load_frame++;
                if (row_start && head_frame_first)
                    load_row = 0;
                shown_number = load_number;
                shown_frame  = load_frame;
                shown_row    = load_row;
                shown_beat   = int'(beat);
                if (row_end)
                    load_row++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Link after a reset
    // ------------------------------------------------------------------------
    // Once a reset ends, the link must come up and pix_frame_ready rise
    // within a bound in display clocks from the rise of the reset port. A
    // request that a core reset keeps holds pix_frame_ready low, so the
    // start of its frame (frame_active) counts as well.
    //
    // Display reset alone: 2 clocks of rst_disp_n's synchronizer, 2 of
    // core_ack_sync, 1 for display_request, 3 core edges (2 display clocks)
    // for display_request_sync, the core side's flush, 1 core edge for
    // core_ack, 3 display clocks for core_ack_sync and link_up, and 1 for
    // pix_frame_ready: 12 display clocks, two more with the link lag, and
    // the flush. 100 display clocks leave over 130 core cycles for the
    // flush, which drains the reads in flight through the reorder buffer.
    //
    // Core reset: the plane clear comes first, and the bench allows it
    // 12,000 core cycles (7,573 display clocks), so 8,000 are allowed.
    //
    // A hang stops the run, since the bench would only wait out its own
    // time-outs after it.
    localparam int LINK_DISP_RESET_CLOCKS = 100;
    localparam int LINK_CORE_RESET_CLOCKS = 8000;

    bit          link_wait        = 1'b0;
    bit          link_wait_core   = 1'b0;
    int          link_wait_clocks = 0;
    int          link_disp_most   = -1;
    int          link_core_most   = -1;
    int unsigned link_waits       = 0;

    always @(posedge rst_disp_port_n) begin
        if (rst_core_port_n === 1'b1 && !link_wait) begin
            link_wait        = 1'b1;
            link_wait_core   = 1'b0;
            link_wait_clocks = 0;
        end
    end

    always @(posedge rst_core_port_n) begin
        link_wait        = rst_disp_port_n === 1'b1;
        link_wait_core   = 1'b1;
        link_wait_clocks = 0;
    end

    always @(negedge rst_core_port_n or negedge rst_disp_port_n)
        link_wait = 1'b0;

    always @(posedge clk_disp) begin
        if (link_wait) begin
            link_wait_clocks++;
            if (rst_disp_n === 1'b1 && disp_link_up === 1'b1 && (pix_frame_ready === 1'b1 || frame_active === 1'b1)) begin
                link_wait = 1'b0;
                link_waits++;
                if (link_wait_core && link_wait_clocks > link_core_most)
                    link_core_most = link_wait_clocks;
                if (!link_wait_core && link_wait_clocks > link_disp_most)
                    link_disp_most = link_wait_clocks;
            end else if (link_wait_clocks > (link_wait_core ? LINK_CORE_RESET_CLOCKS : LINK_DISP_RESET_CLOCKS)) begin
                fail($sformatf("link hang: %0d display clocks after a %s reset ended, link_up %b, pix_frame_ready %b, frame_active %b",
                               link_wait_clocks, link_wait_core ? "core" : "display", disp_link_up, pix_frame_ready,
                               frame_active));
                $display("CROSSING FAIL: run stopped at the hang");
                $finish;
            end
        end
    end

    // ------------------------------------------------------------------------
    // FIFO writes after a display reset
    // ------------------------------------------------------------------------
    // The read pointer that rst_disp_n clears reaches the core side after as
    // many core edges as its synchronizer has stages. A FIFO write at a later
    // edge, before the link is up again, has taken its space from that
    // pointer.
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
            if (rst_core_n === 1'b1 && fifo_write === 1'b1 && disp_reset_edge > stages)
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
        $display("MONITOR crossing_window_loads %0d", window_loads);
        $display("MONITOR crossing_window_last_edge %0d", window_edge);
        $display("MONITOR crossing_transfers %0d", transfers);
        $display("MONITOR crossing_link_waits %0d", link_waits);
        $display("MONITOR crossing_link_display_reset_clocks %0d", link_disp_most);
        $display("MONITOR crossing_link_core_reset_clocks %0d", link_core_most);
        $display("MONITOR crossing_errors %0d", errors);
    end

endmodule

bind trm_top trm_fifo_crossing_monitor u_fifo_crossing_monitor (
    .clk_core         (clk_core),
    .clk_disp         (clk_disp),
    .rst_core_n       (rst_core_sync_n),
    .rst_disp_n       (rst_disp_sync_n),
    .rst_core_port_n  (rst_core_n),
    .rst_disp_port_n  (rst_disp_n),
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
    .beat             (u_serializer.beat),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_sof          (pix_sof),
    .pix_frame_ready  (pix_frame_ready),
    .frame_active     (frame_active)
);
