// ============================================================================
// trm_tb.sv
// Self-checking top-level testbench of Elver-TRM
// ============================================================================

`timescale 1ns/1ps

module trm_tb;

    import trm_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Commands of the case programs
    // ------------------------------------------------------------------------
    localparam logic [7:0] OP_END         = 8'h00;
    localparam logic [7:0] OP_SEND        = 8'h01;
    localparam logic [7:0] OP_BURST       = 8'h02;
    localparam logic [7:0] OP_WAIT        = 8'h03;
    localparam logic [7:0] OP_UNTIL       = 8'h04;
    localparam logic [7:0] OP_FRAME       = 8'h05;
    localparam logic [7:0] OP_FRAME_WAIT  = 8'h06;
    localparam logic [7:0] OP_READY_WAIT  = 8'h07;
    localparam logic [7:0] OP_RESET       = 8'h08;
    localparam logic [7:0] OP_CALIBRATE   = 8'h09;
    localparam logic [7:0] OP_LAT_STAMP   = 8'h0A;
    localparam logic [7:0] OP_LAT_READ    = 8'h0B;
    localparam logic [7:0] OP_BIST_ENTER  = 8'h0C;
    localparam logic [7:0] OP_BIST_MARCH  = 8'h0D;
    localparam logic [7:0] OP_BIST_EXIT   = 8'h0E;
    localparam logic [7:0] OP_FAULT       = 8'h0F;
    localparam logic [7:0] OP_EXPECT_FAIL = 8'h10;
    localparam logic [7:0] OP_LOG_CLEAR   = 8'h11;
    localparam logic [7:0] OP_CLEAR_FIG   = 8'h12;
    localparam logic [7:0] OP_FIGURE_TIME = 8'h13;
    localparam logic [7:0] OP_DISP_PERIOD = 8'h14;
    localparam logic [7:0] OP_JOIN        = 8'h15;
    localparam logic [7:0] OP_STAMP_HOLD  = 8'h17;
    localparam logic [7:0] OP_IDLE_CHECK  = 8'h18;
    localparam logic [7:0] OP_BIST_WORDS  = 8'h19;
    localparam logic [7:0] OP_PIX_HOLD    = 8'h1A;
    localparam logic [7:0] OP_STAMP_WAIT  = 8'h1B;
    localparam logic [7:0] OP_BIST_RESET  = 8'h1C;

    localparam int PROGRAM_WORDS = 1 << 16;
    localparam int EXPECT_WORDS  = 1 << 18;
    localparam int FRAME_BEATS   = 65536;
    localparam int ROW_BEATS     = 128;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------
    real core_period_ns = 9.708;
    real disp_period_ns = 15.384;

    logic        clk_core = 1'b0;
    logic        clk_disp = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_disp_n = 1'b0;

    logic        stamp_valid = 1'b0;
    logic        stamp_ready;
    logic [31:0] stamp_data  = '0;

    logic        pix_valid;
    logic        pix_ready   = 1'b1;
    logic [31:0] pix_data;
    logic        pix_sof;
    logic        pix_frame   = 1'b0;
    logic        pix_frame_ready;

    logic [9:0]  scan_out;
    logic        bist_en     = 1'b0;
    logic        bist_ready;
    logic        bist_men    = 1'b0;
    logic        bist_wen    = 1'b0;
    logic        bist_ren    = 1'b0;
    logic [9:0]  bist_addr   = '0;
    logic [7:0]  bist_data   = '0;
    logic [15:0] bist_fail;

    // Each clock follows a phase bit through an event control at the end of
    // the module, so the simulator evaluates the design's clock gates once
    // per time step. A clock toggled straight from a delay loop, or copied
    // by an assign or always_comb, has them evaluated twice.
    bit  core_phase   = 1'b0;
    bit  disp_phase   = 1'b0;
    bit  disp_stopped = 1'b0;

    initial forever #(core_period_ns / 2.0) core_phase = ~core_phase;

    initial forever begin
        #(disp_period_ns / 2.0);
        if (!disp_stopped || disp_phase)
            disp_phase = ~disp_phase;
    end

    trm_top dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .stamp_valid     (stamp_valid),
        .stamp_ready     (stamp_ready),
        .stamp_data      (stamp_data),
        .clk_disp        (clk_disp),
        .rst_disp_n      (rst_disp_n),
        .pix_valid       (pix_valid),
        .pix_ready       (pix_ready),
        .pix_data        (pix_data),
        .pix_sof         (pix_sof),
        .pix_frame       (pix_frame),
        .pix_frame_ready (pix_frame_ready),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (10'b0),
        .scan_out        (scan_out),
        .bist_en         (bist_en),
        .bist_ready      (bist_ready),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_fail       (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    logic [63:0] program_words [PROGRAM_WORDS];
    logic [63:0] expect_words  [EXPECT_WORDS];
    string       test_name;
    string       case_name;
    int          seed = 1;
    int unsigned errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL at %t: %s", $realtime, message);
        if (errors >= 20) begin
            $display("BENCH FAIL: too many errors, stopping");
            $finish;
        end
    endtask

    // ------------------------------------------------------------------------
    // Core cycle count
    // ------------------------------------------------------------------------
    // Stimulus is driven and outputs are sampled at falling edges, so both
    // simulators see the same values at the rising edge that transfers.
    longint unsigned core_cycle = 0;
    longint unsigned mark_cycle = 0;
    longint unsigned disp_cycle = 0;

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_disp) disp_cycle <= disp_cycle + 1;

    function automatic longint unsigned next_edge();
        return core_cycle + 1 - mark_cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Stamp stream
    // ------------------------------------------------------------------------
    bit          stream_abort  = 1'b0;
    bit          background_busy = 1'b0;
    realtime     last_accept_ns = 0.0;
    longint unsigned accepted_words = 0;

    // Present one word from a falling edge on and return at the falling edge
    // after the rising edge that took it. stamp_valid stays high.
    task automatic put_word(input logic [31:0] data, input bit mark);
        stamp_valid = 1'b1;
        stamp_data  = data;
        while (!stream_abort) begin
            if (stamp_ready === 1'b1 && rst_core_n === 1'b1) begin
                last_accept_ns = $realtime + core_period_ns / 2.0;
                accepted_words++;
                if (mark)
                    mark_cycle = core_cycle + 1;
                @(negedge clk_core);
                return;
            end
            @(negedge clk_core);
        end
    endtask

    task automatic end_words();
        stamp_valid = 1'b0;
    endtask

    task automatic run_burst(input logic [63:0] first, input logic [63:0] second);
        int unsigned      kind, count;
        logic [31:0]      state, one, two;
        int unsigned      row_base, row_span, col_base, col_span;
        logic [8:0]       vrow;
        logic [4:0]       vcol;
        logic [15:0]      hits;
        longint unsigned  start_cycle;
        kind     = first[38:36];
        count    = first[31:0];
        state    = second[63:32];
        row_base = second[31:23];
        row_span = second[22:13];
        col_base = second[12:8];
        col_span = second[5:0];
        if (state == 0)
            state = 1;
        start_cycle = core_cycle;
        for (int unsigned index = 0; index < count && !stream_abort; index++) begin
            if (kind == 4) begin
                put_word(second[31:0], 1'b0);
                continue;
            end
            if (kind == 3) begin
                vrow  = 9'((row_base + (index / col_span) % row_span) & 32'h1FF);
                vcol  = 5'((col_base + index % col_span) & 32'h1F);
                hits  = 16'hFFFF;
            end else begin
                state = xorshift(state);
                one   = state;
                state = xorshift(state);
                two   = state;
                vrow  = 9'((row_base + (one & 32'h1FF) % row_span) & 32'h1FF);
                vcol  = 5'((col_base + ((one >> 9) & 32'h1F) % col_span) & 32'h1F);
                if (kind == 0)
                    hits = two[15:0];
                else if (kind == 1)
                    hits = 16'(1 << two[3:0]) | 16'(1 << two[7:4]);
                else
                    hits = 16'h0000;
            end
            put_word({2'b00, vrow, vcol, hits}, 1'b0);
        end
        end_words();
        if (count >= 10000 && !stream_abort)
            $display("burst of %0d words taken in %0d core cycles", count, core_cycle - start_cycle);
    endtask

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    // ------------------------------------------------------------------------
    // Stamp stream checks
    // ------------------------------------------------------------------------
    int unsigned     ready_low_cycles = 0;
    int unsigned     ready_low_limit  = 40000;
    longint unsigned bist_raised_disp = 0;

    always @(negedge clk_core) begin
        if (checks_on && rst_core_n === 1'b1 && bist_en === 1'b0 && stamp_ready === 1'b0) begin
            ready_low_cycles++;
            if (ready_low_cycles == ready_low_limit)
                fail($sformatf("stamp_ready low for %0d core cycles", ready_low_limit));
        end else
            ready_low_cycles = 0;
        if (checks_on && rst_core_n === 1'b1) begin
            if ($isunknown(stamp_ready) || $isunknown(pix_frame_ready) || $isunknown(bist_ready))
                fail("unknown value on stamp_ready, pix_frame_ready or bist_ready");
        end
    end

    // ------------------------------------------------------------------------
    // Display side: frame requests, beats and row checks
    // ------------------------------------------------------------------------
    int          frame_queue [$];
    bit          request_active = 1'b0;
    int          request_id = 0;
    int          accepted_frames = 0;
    int          started_frames  = 0;
    int          finished_frames = 0;
    int          dropped_frames  = 0;
    int          aborted_frames  = 0;
    int          aborted_requests = 0;
    bit          request_aborted = 1'b0;
    bit          frame_running   = 1'b0;
    int          frame_id = 0;
    int          frame_beat = 0;
    int          frame_phase = 0;
    int          late_rows = 0;
    longint unsigned late_pointer = 0;
    longint unsigned expect_pointer = 0;
    bit          frame_checked = 1'b0;
    logic [31:0] row_hash_value = '0;
    logic [31:0] row_beats [ROW_BEATS];
    longint unsigned first_beat_cycle = 0;
    longint unsigned last_beat_cycle = 0;
    longint unsigned first_beat_limit = 0;
    longint unsigned accept_disp_cycle = 0;
    realtime     accept_disp_ns = 0.0;
    int          frame_clocks_figure = -1;
    int          stall_percent = 0;
    longint unsigned grace_until = 0;
    bit          hold_pending = 1'b0;
    logic [31:0] hold_data = '0;
    logic        hold_sof = 1'b0;
    bit          measure_first_valid = 1'b0;
    realtime     first_valid_ns = 0.0;
    bit          first_valid_seen = 1'b0;
    bit          hold_armed = 1'b0;
    bit          holding    = 1'b0;
    bit          frame_held = 1'b0;
    bit          frame_gap  = 1'b0;
    int          hold_beat  = 0;
    longint unsigned hold_until = 0;

    function automatic logic [31:0] hash_step(input logic [31:0] value, input logic [31:0] beat);
        return (value ^ beat) * 32'h0100_0193;
    endfunction

    // A candidate is {phase, hash}; the phase counts the commits before the
    // row's offset was taken. The optional late list of a row holds the
    // hashes that show an echo written after a commit under the old offset.
    task automatic check_row(input int row);
        longint unsigned count, entry;
        int              best;
        bit              earlier;
        count   = expect_words[expect_pointer][31:0];
        best    = -1;
        earlier = 1'b0;
        for (longint unsigned index = 0; index < count; index++) begin
            entry = expect_pointer + 1 + index;
            if (expect_words[entry][31:0] == row_hash_value) begin
                if (int'(expect_words[entry][63:32]) >= frame_phase) begin
                    if (best < 0 || int'(expect_words[entry][63:32]) < best)
                        best = int'(expect_words[entry][63:32]);
                end else
                    earlier = 1'b1;
            end
        end
        if (late_pointer != 0) begin
            for (longint unsigned index = 0; index < expect_words[late_pointer][31:0]; index++)
                if (best >= 0 && expect_words[late_pointer + 1 + index][31:0] == row_hash_value)
                    late_rows++;
            late_pointer = late_pointer + 1 + expect_words[late_pointer][31:0];
        end
        if (best >= 0)
            frame_phase = best;
        else begin
            if (earlier)
                fail($sformatf("frame %0d row %0d shows an offset older than the row before it", frame_id, row));
            else
                fail($sformatf("frame %0d row %0d differs from the model (hash %08h, %0d candidates)",
                               frame_id, row, row_hash_value, count));
            for (int beat = 0; beat < ROW_BEATS; beat += 8)
                $display("  row %0d beats %0d-%0d: %08h %08h %08h %08h %08h %08h %08h %08h", row, beat, beat + 7,
                         row_beats[beat], row_beats[beat + 1], row_beats[beat + 2], row_beats[beat + 3],
                         row_beats[beat + 4], row_beats[beat + 5], row_beats[beat + 6], row_beats[beat + 7]);
        end
        expect_pointer = expect_pointer + 1 + count;
    endtask

    task automatic start_frame();
        longint unsigned table_entry;
        started_frames++;
        if (frame_queue.size() == 0) begin
            if (request_aborted)
                fail("a frame started for a request that a core reset aborted after its acknowledge");
            else
                fail("a frame started without an accepted request");
            frame_id = -1;
        end else
            frame_id = frame_queue.pop_front();
        frame_running  = 1'b1;
        frame_beat     = 0;
        frame_phase    = 0;
        late_rows      = 0;
        late_pointer   = 0;
        row_hash_value = 32'h811C_9DC5;
        first_beat_cycle = disp_cycle + 1;
        frame_checked  = 1'b0;
        frame_held     = 1'b0;
        frame_gap      = 1'b0;
        if (frame_id >= 0) begin
            table_entry = expect_words[1 + frame_id];
            if (table_entry[31:0] != 32'hFFFF_FFFF) begin
                frame_checked  = 1'b1;
                expect_pointer = table_entry[31:0];
                late_pointer   = table_entry[63:32];
            end
        end
    endtask

    task automatic abort_frame(input string reason);
        if (frame_running) begin
            aborted_frames++;
            frame_running = 1'b0;
            $display("frame %0d aborted after %0d beats (%s)", frame_id, frame_beat, reason);
        end
        hold_pending = 1'b0;
    endtask

    always @(negedge clk_disp) begin
        bit transfer;
        bit accept;
        if (!request_active)
            pix_frame = 1'b0;
        if (stall_percent > 0)
            pix_ready = ($urandom_range(99) >= stall_percent) ? 1'b1 : 1'b0;
        else
            pix_ready = 1'b1;

        // pix_ready held low from a planned beat until a planned core cycle
        if (hold_armed && frame_running && frame_beat >= hold_beat) begin
            hold_armed = 1'b0;
            holding    = 1'b1;
            frame_held = 1'b1;
            $display("pix_ready held low from beat %0d of frame %0d", frame_beat, frame_id);
        end
        if (holding) begin
            if (next_edge() >= hold_until)
                holding = 1'b0;
            else
                pix_ready = 1'b0;
        end
        transfer = pix_valid === 1'b1 && pix_ready === 1'b1 && rst_disp_n === 1'b1;
        accept   = pix_frame === 1'b1 && pix_frame_ready === 1'b1 && rst_disp_n === 1'b1;

        if (checks_on && rst_disp_n === 1'b1 && rst_core_n === 1'b1) begin
            if ($isunknown(pix_valid) || (pix_valid === 1'b1 && ($isunknown(pix_data) || $isunknown(pix_sof))))
                fail("unknown value on pix_valid, pix_data or pix_sof");
        end

        // held beat while stalled
        if (hold_pending && rst_disp_n === 1'b1 && rst_core_n === 1'b1) begin
            if (pix_valid !== 1'b1)
                fail("pix_valid fell while pix_ready was low");
            else if (pix_data !== hold_data || pix_sof !== hold_sof)
                fail($sformatf("pix_data or pix_sof changed while stalled (%08h/%b to %08h/%b)",
                               hold_data, hold_sof, pix_data, pix_sof));
        end
        hold_pending = pix_valid === 1'b1 && pix_ready === 1'b0 && rst_disp_n === 1'b1;
        hold_data    = pix_data;
        hold_sof     = pix_sof;

        if (measure_first_valid && !first_valid_seen && pix_valid === 1'b1) begin
            first_valid_seen = 1'b1;
            first_valid_ns   = $realtime - disp_period_ns / 2.0;
        end

        // a display clock without a beat inside a frame read at full rate
        if (frame_running && !transfer && pix_ready === 1'b1 && stall_percent == 0 && !frame_held &&
            disp_period_ns > 15.0 && rst_disp_n === 1'b1 && rst_core_n === 1'b1 && !frame_gap) begin
            frame_gap = 1'b1;
            fail($sformatf("frame %0d has no beat %0d display clocks after its first, pix_ready high",
                           frame_id, disp_cycle + 1 - first_beat_cycle));
        end

        if (transfer) begin
            if (pix_sof === 1'b1) begin
                if (frame_running)
                    fail($sformatf("pix_sof at beat %0d of frame %0d", frame_beat, frame_id));
                start_frame();
            end else if (!frame_running) begin
                if (disp_cycle < grace_until)
                    $display("beat %0d display clocks after a core reset, in the synchronizer delay",
                             disp_cycle + 4 - grace_until);
                else
                    fail("beat outside a frame");
            end
            if (frame_running) begin
                if (frame_beat == 0 && first_beat_limit != 0 &&
                    disp_cycle + 1 > accept_disp_cycle + first_beat_limit)
                    fail($sformatf("frame %0d began %0d display clocks after its request, later than planned",
                                   frame_id, disp_cycle + 1 - accept_disp_cycle));
                row_beats[frame_beat % ROW_BEATS] = pix_data;
                row_hash_value = hash_step(row_hash_value, pix_data);
                frame_beat++;
                last_beat_cycle = disp_cycle + 1;
                if (frame_beat % ROW_BEATS == 0) begin
                    if (frame_checked)
                        check_row(frame_beat / ROW_BEATS - 1);
                    row_hash_value = 32'h811C_9DC5;
                end
                if (frame_beat == FRAME_BEATS) begin
                    frame_running = 1'b0;
                    finished_frames++;
                    if (stall_percent == 0 && !frame_held && disp_period_ns > 15.0 &&
                        last_beat_cycle - first_beat_cycle + 1 != FRAME_BEATS)
                        fail($sformatf("frame %0d took %0d display clocks with pix_ready high", frame_id,
                                       last_beat_cycle - first_beat_cycle + 1));
                    if (frame_clocks_figure < 0)
                        frame_clocks_figure = int'(last_beat_cycle - first_beat_cycle + 1);
                    $display("frame %0d done at %t, %0d display clocks from first to last beat%s",
                             frame_id, $realtime, last_beat_cycle - first_beat_cycle + 1,
                             frame_checked ? ", checked" : "");
                    if (late_rows != 0)
                        $display("frame %0d: %0d rows read under the old offset after echoes past a commit",
                                 frame_id, late_rows);
                end
            end
        end

        if (checks_on && bist_en === 1'b1 && pix_frame_ready === 1'b1 && disp_cycle > bist_raised_disp + 8)
            fail("pix_frame_ready high in memory test");

        // a request is not taken twice
        if (checks_on && pix_frame_ready === 1'b1 && (frame_running || frame_queue.size() != 0)
            && rst_disp_n === 1'b1 && rst_core_n === 1'b1)
            fail("pix_frame_ready high while a request is pending or a frame runs");

        // frame request handshake
        if (accept && request_active) begin
            request_aborted = 1'b0;
            frame_queue.push_back(request_id);
            accepted_frames++;
            accept_disp_cycle = disp_cycle + 1;
            accept_disp_ns    = $realtime + disp_period_ns / 2.0;
            request_active    = 1'b0;
        end

    end

    task automatic request_frame(input int id, input bit wait_accept);
        @(negedge clk_disp);
        request_id     = id;
        request_active = 1'b1;
        pix_frame      = 1'b1;
        if (wait_accept)
            wait_accepted();
    endtask

    task automatic wait_accepted();
        longint unsigned limit;
        limit = disp_cycle + 400000;
        while (request_active && disp_cycle < limit)
            @(negedge clk_disp);
        if (request_active)
            fail("frame request never accepted");
    endtask

    task automatic wait_frames(input longint unsigned timeout);
        longint unsigned limit;
        limit = core_cycle + timeout;
        while ((request_active || frame_queue.size() != 0 || frame_running) && core_cycle < limit)
            @(negedge clk_core);
        if (request_active || frame_queue.size() != 0 || frame_running)
            fail($sformatf("frames not finished within %0d core cycles (queue %0d, beat %0d)",
                           timeout, frame_queue.size(), frame_beat));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic apply_reset(input logic [63:0] first, input logic [63:0] second);
        int unsigned     which, length, trigger;
        longint unsigned delay_ps, argument, limit;
        bit              stamp_after, frame_after;
        which       = first[1:0];
        trigger     = first[7:4];
        length      = first[15:8];
        stamp_after = first[16];
        frame_after = first[17];
        delay_ps    = first[47:24];
        argument    = second[63:32];

        // trigger
        limit = core_cycle + 2000000;
        if (trigger == 1) begin
            while (!(frame_running && frame_beat >= int'(argument)) && core_cycle < limit)
                @(negedge clk_disp);
            if (core_cycle >= limit)
                fail("reset trigger beat never reached");
        end else if (trigger == 2) begin
            while (!request_active && core_cycle < limit)
                @(negedge clk_disp);
            while (request_active && core_cycle < limit)
                @(negedge clk_disp);
        end
        if (delay_ps != 0)
            #(real'(delay_ps) / 1000.0);

        // A request that the core has acknowledged aborts with its frame, even
        // before the first beat (Interface Specification, sections 3.5 and 6):
        // no beat, no pix_sof, and pix_frame_ready rises after the plane clear.
        if (first[19]) begin
            if (frame_running)
                fail($sformatf("core reset after beat %0d; planned between the acknowledge and the first beat",
                               frame_beat));
            else if (frame_queue.size() != 1 || request_active)
                fail("core reset without exactly one accepted request");
            else begin
                $display("core reset %0.1f ns after the accept edge, before the first beat: request %0d aborts",
                         $realtime - accept_disp_ns, frame_queue[0]);
                aborted_requests += frame_queue.size();
                frame_queue.delete();
                request_aborted = 1'b1;
            end
        end

        // assertion
        if (which[0]) begin
            stream_abort = 1'b1;
            core_resets++;
            rst_core_n   = 1'b0;
            grace_until  = disp_cycle + 4;
        end
        if (which[1]) begin
            rst_disp_n = 1'b0;
            request_active = 1'b0;
            pix_frame  = 1'b0;
            dropped_frames += frame_queue.size();
            frame_queue.delete();
        end
        abort_frame(which == 1 ? "core reset" : which == 2 ? "display reset" : "both resets");

        // length in the reset's own clock, then release at a falling edge
        if (which == 1) begin
            repeat (length) @(negedge clk_core);
            rst_core_n = 1'b1;
        end else if (which == 2) begin
            repeat (length) @(negedge clk_disp);
            rst_disp_n = 1'b1;
        end else if (first[18]) begin
            // the display clock is stopped, so both are timed by the core clock
            repeat (length) @(negedge clk_core);
            rst_core_n = 1'b1;
            rst_disp_n = 1'b1;
        end else begin
            fork
                begin repeat (length) @(negedge clk_core); end
                begin repeat (length) @(negedge clk_disp); end
            join
            rst_core_n = 1'b1;
            rst_disp_n = 1'b1;
        end
        if (which[0])
            stamp_valid = 1'b0;
        stream_abort = 1'b0;

        // access in the first cycle after the release
        if (frame_after) begin
            first_beat_limit = 0;
            stall_percent  = 0;
            request_id     = int'(first[55:48]);
            request_active = 1'b1;
            pix_frame      = 1'b1;
        end
        if (stamp_after) begin
            stamp_valid = 1'b1;
            stamp_data  = second[31:0];
            if (second[31:0] == 32'h0)
                stamp_valid = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Memory test port
    // ------------------------------------------------------------------------

    task automatic bist_strobe(input bit write, input bit read, input logic [9:0] address,
                               input logic [7:0] data);
        bist_men  = 1'b1;
        bist_wen  = write;
        bist_ren  = read;
        bist_addr = address;
        bist_data = data;
        @(negedge clk_core);
        bist_men  = 1'b0;
        bist_wen  = 1'b0;
        bist_ren  = 1'b0;
    endtask

    // March C- over every address: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    task automatic bist_march(input logic [7:0] zero, input logic [7:0] one, input int words);
        logic [7:0] value [2];
        value[0] = zero;
        value[1] = one;
        test_backgrounds[0] = zero;
        test_backgrounds[1] = one;
        check_test_writes   = 1'b1;
        for (int a = 0; a < words; a++) bist_strobe(1, 0, 10'(a), zero);
        for (int pass = 0; pass < 4; pass++) begin
            for (int step = 0; step < words; step++) begin
                int a;
                a = pass % 2 == 0 ? step : words - 1 - step;
                bist_strobe(0, 1, 10'(a), value[pass % 2]);
                bist_strobe(1, 0, 10'(a), value[(pass + 1) % 2]);
            end
        end
        for (int a = 0; a < words; a++) bist_strobe(0, 1, 10'(a), zero);
        repeat (8) @(negedge clk_core);
        check_test_writes = 1'b0;
    endtask

    // Reads of a plane stamped through the functional port, with full words
    // at the macro addresses of odd parity and empty words at the others. It
    // holds the same data in every macro, so one expected byte serves all.
    task automatic bist_parity_read(input logic [7:0] value);
        for (int a = 0; a < 1024; a++)
            bist_strobe(0, 1, 10'(a), ^10'(a) ? value : 8'h00);
        repeat (8) @(negedge clk_core);
    endtask

    function automatic logic [7:0] address_background(input logic [9:0] address);
        return address[7:0] ^ {4{address[9:8]}};
    endfunction

    // up(w f), up(r f, w ~f), down(r ~f), with f a background that follows the address
    task automatic bist_address_march();
        check_test_writes     = 1'b1;
        test_write_replicated = 1'b1;
        for (int a = 0; a < 1024; a++)
            bist_strobe(1, 0, 10'(a), address_background(10'(a)));
        for (int a = 0; a < 1024; a++) begin
            bist_strobe(0, 1, 10'(a), address_background(10'(a)));
            bist_strobe(1, 0, 10'(a), ~address_background(10'(a)));
        end
        for (int a = 1023; a >= 0; a--)
            bist_strobe(0, 1, 10'(a), ~address_background(10'(a)));
        repeat (8) @(negedge clk_core);
        check_test_writes     = 1'b0;
        test_write_replicated = 1'b0;
    endtask

    // Strobe latency: a strobe given at a falling edge is sampled at the next
    // rising edge and must reach the macros two edges after that.
    task automatic bist_latency_check();
        realtime strobe_ns;
        clear_log();
        bist_men  = 1'b1;
        bist_wen  = 1'b1;
        bist_addr = 10'h155;
        bist_data = 8'h00;
        strobe_ns = $realtime + core_period_ns / 2.0;
        @(negedge clk_core);
        bist_men  = 1'b0;
        bist_wen  = 1'b0;
        repeat (6) @(negedge clk_core);
        if (test_access_count != 1)
            fail($sformatf("one test strobe reached the macros %0d times", test_access_count));
        else if ($rtoi((test_access_ns - strobe_ns) / core_period_ns + 0.5) != 2)
            fail($sformatf("test strobe applied %0.1f cycles after it was sampled, specification: 2",
                           (test_access_ns - strobe_ns) / core_period_ns));
    endtask

    // Flag latency: a mismatching read of address 0 sets the flag within six cycles.
    task automatic bist_flag_check(input logic [15:0] expected);
        int cycles;
        bist_strobe(0, 1, 10'h000, bist_data);
        cycles = 1;
        while (bist_fail !== expected && cycles < 12) begin
            @(negedge clk_core);
            cycles++;
        end
        if (bist_fail !== expected)
            fail($sformatf("bist_fail %04h after a failing read, expected %04h", bist_fail, expected));
        else if (cycles > 6)
            fail($sformatf("fail flag set %0d cycles after the read, specification: 6", cycles));
        else if (expected != 0)
            $display("fail flags %04h set %0d cycles after the read", bist_fail, cycles);
    endtask

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------
    int stamp_latency_figure   = -1;
    int readout_latency_figure = -1;
    int clear_cycles_figure    = -1;

    task automatic measure_stamp(input logic [63:0] command);
        realtime accept_time;
        int      edges;
        repeat (4) @(negedge clk_core);
        clear_log();
        put_word(command[31:0], 1'b0);
        accept_time = last_accept_ns;
        end_words();
        repeat (40) @(negedge clk_core);
        if (!data_write_seen) begin
            fail("stamp never written to a macro");
            return;
        end
        edges = $rtoi((data_write_ns - accept_time) / core_period_ns + 0.5);
        if (slot_identity[data_write_slot] != int'(command[35:32]) || data_write_addr != command[45:36])
            fail($sformatf("stamp written to macro %0d address %0d, expected macro %0d address %0d",
                           slot_identity[data_write_slot], data_write_addr, command[35:32], command[45:36]));
        $display("stamp to macro %0d: %0d core edges from acceptance to macro write", command[35:32], edges);
        if (edges > stamp_latency_figure)
            stamp_latency_figure = edges;
    endtask

    // Stamp under maintenance and readout load: edges from acceptance to the
    // first write of the watched word that holds the stamped nibble.
    int stamp_wait_largest = -1;

    task automatic measure_stamp_wait(input logic [63:0] command);
        realtime accept_time;
        int      edges;
        watch_identity = int'(command[35:32]);
        watch_addr     = command[45:36];
        watch_nibble   = int'(command[49:46]);
        watch_seen     = 1'b0;
        watch_armed    = 1'b1;
        @(negedge clk_core);
        put_word(command[31:0], 1'b0);
        accept_time = last_accept_ns;
        end_words();
        for (int cycle = 0; cycle < 64 && !watch_seen; cycle++)
            @(negedge clk_core);
        watch_armed = 1'b0;
        if (!watch_seen) begin
            fail($sformatf("stamp to macro %0d address %0d not written within 64 cycles",
                           command[35:32], command[45:36]));
            return;
        end
        edges = $rtoi((watch_ns - accept_time) / core_period_ns + 0.5);
        if (edges > int'(command[55:50]))
            fail($sformatf("stamp to macro %0d written %0d core edges after acceptance, limit %0d",
                           command[35:32], edges, command[55:50]));
        if (edges > stamp_wait_largest)
            stamp_wait_largest = edges;
    endtask

    // The issue register and the FIFO write are inside the block. The bench
    // measures from the macro read of the first word of a frame to the last
    // core edge before pix_valid rises, with a display clock fast enough for
    // the display side to answer within one core cycle, and adds the three
    // edges from issue to macro read of the partition interface.
    task automatic measure_readout(input int id);
        int      edges;
        realtime fifo_write_ns;
        repeat (4) @(negedge clk_core);
        clear_log();
        stall_percent       = 0;
        first_beat_limit    = 0;
        first_valid_seen    = 1'b0;
        measure_first_valid = 1'b1;
        request_frame(id, 1'b1);
        while (!first_valid_seen)
            @(negedge clk_disp);
        measure_first_valid = 1'b0;
        if (!read_seen) begin
            fail("frame read no macro");
            return;
        end
        if (slot_identity[read_slot] != 0 || read_addr != 0)
            fail($sformatf("first read of the frame at macro %0d address %0d, expected macro 0 address 0",
                           slot_identity[read_slot], read_addr));
        fifo_write_ns = read_ns + core_period_ns * $floor((first_valid_ns - read_ns) / core_period_ns - 0.001);
        edges = $rtoi((fifo_write_ns - read_ns) / core_period_ns + 0.5) + 3;
        $display("readout: macro read at %t, pix_valid at %t, %0d core edges from issue to FIFO write",
                 read_ns, first_valid_ns, edges);
        if (edges > readout_latency_figure)
            readout_latency_figure = edges;
    endtask

    // ------------------------------------------------------------------------
    // Program interpreter
    // ------------------------------------------------------------------------
    task automatic run_program();
        longint unsigned pc;
        logic [63:0]     word, extra;
        logic [7:0]      op;
        pc = 0;
        forever begin
            word = program_words[pc];
            pc++;
            if ($isunknown(word)) begin
                fail($sformatf("program word %0d unknown", pc - 1));
                return;
            end
            op = word[63:56];
            case (op)
                OP_END: return;

                OP_SEND: begin
                    @(negedge clk_core);
                    put_word(word[31:0], word[32]);
                    end_words();
                    if (word[31:26] == 6'b01_0101)
                        $display("epoch advance taken at cycle %0d", next_edge() - 1);
                end

                OP_BURST: begin
                    extra = program_words[pc];
                    pc++;
                    @(negedge clk_core);
                    if (word[34]) begin
                        background_busy = 1'b1;
                        fork
                            // copies taken at the fork, before the interpreter moves on
                            automatic logic [63:0] first_copy  = word;
                            automatic logic [63:0] second_copy = extra;
                            begin
                                run_burst(first_copy, second_copy);
                                background_busy = 1'b0;
                            end
                        join_none
                    end else
                        run_burst(word, extra);
                end

                OP_JOIN: begin
                    while (background_busy)
                        @(negedge clk_core);
                end

                OP_WAIT: repeat (word[31:0]) @(negedge clk_core);

                OP_UNTIL: begin
                    @(negedge clk_core);
                    if (next_edge() > word[31:0] + 1)
                        fail($sformatf("late for planned cycle %0d, now at %0d", word[31:0], next_edge()));
                    while (next_edge() < word[31:0])
                        @(negedge clk_core);
                end

                OP_FRAME: begin
                    stall_percent    = int'(word[23:16]);
                    first_beat_limit = word[55:32];
                    request_frame(int'(word[15:0]), !word[24]);
                end

                OP_FRAME_WAIT: wait_frames(word[31:0]);

                OP_READY_WAIT: begin
                    longint unsigned limit;
                    limit = core_cycle + word[31:0];
                    @(negedge clk_core);
                    while (!(stamp_ready === 1'b1 && (word[32] || pix_frame_ready === 1'b1)) && core_cycle < limit)
                        @(negedge clk_core);
                    if (core_cycle >= limit)
                        fail($sformatf("stamp_ready or pix_frame_ready still low after %0d core cycles", word[31:0]));
                    checks_on = 1'b1;
                end

                OP_RESET: begin
                    extra = program_words[pc];
                    pc++;
                    apply_reset(word, extra);
                end

                OP_CALIBRATE: begin
                    calibrate = word[0];
                    if (!word[0]) begin
                        for (int identity = 0; identity < 16; identity++)
                            if (identity_slot(identity) < 0)
                                fail($sformatf("no macro took calibration stamp %0d", identity));
                    end
                end

                OP_LAT_STAMP: measure_stamp(word);

                OP_LAT_READ: measure_readout(int'(word[15:0]));

                OP_STAMP_WAIT: measure_stamp_wait(word);

                // A test read strobe, then a core reset once the strobe has
                // reached the macros, with bist_en dropped during the reset.
                OP_BIST_RESET: begin
                    bist_strobe(0, 1, 10'h000, 8'h00);
                    repeat (2) @(negedge clk_core);
                    stream_abort = 1'b1;
                    core_resets++;
                    rst_core_n   = 1'b0;
                    bist_en      = 1'b0;
                    grace_until  = disp_cycle + 4;
                    abort_frame("core reset in memory test");
                    repeat (3) @(negedge clk_core);
                    rst_core_n   = 1'b1;
                    stream_abort = 1'b0;
                end

                OP_PIX_HOLD: begin
                    hold_beat  = int'(word[23:0]);
                    hold_until = word[55:32];
                    hold_armed = 1'b1;
                end

                OP_BIST_ENTER: begin
                    longint unsigned limit;
                    @(negedge clk_core);
                    bist_en = 1'b1;
                    bist_raised_disp = disp_cycle;
                    stream_abort = 1'b1;
                    clear_log();
                    // write strobes in the first two cycles, long before
                    // bist_ready can rise, must not reach the macros
                    bist_men  = 1'b1;
                    bist_wen  = 1'b1;
                    bist_addr = 10'h2AA;
                    bist_data = 8'h3C;
                    @(negedge clk_core);
                    @(negedge clk_core);
                    bist_men  = 1'b0;
                    bist_wen  = 1'b0;
                    // stamp_ready is registered, so it may take one more word
                    if (stamp_ready !== 1'b0)
                        fail("stamp_ready still high two edges after bist_en rose");
                    limit = core_cycle + word[31:0];
                    while (bist_ready !== 1'b1 && core_cycle < limit) begin
                        if (stamp_ready !== 1'b0)
                            fail("stamp_ready high while entering memory test");
                        @(negedge clk_core);
                    end
                    while (background_busy)
                        @(negedge clk_core);
                    stream_abort = 1'b0;
                    if (bist_ready !== 1'b1)
                        fail("bist_ready never rose");
                    else if (bist_fail !== 16'h0000)
                        fail($sformatf("fail flags %04h not cleared on entry", bist_fail));
                    repeat (4) @(negedge clk_core);
                    if (test_access_count != 0)
                        fail("a strobe given while bist_ready was low reached the macros");
                    if (frame_running)
                        $display("bist_ready rose at beat %0d of frame %0d; the frame must still arrive whole",
                                 frame_beat, frame_id);
                end

                OP_BIST_MARCH: begin
                    bist_latency_check();
                    bist_strobe(1, 0, 10'h000, word[7:0]);
                    bist_flag_check(word[47:32]);
                    bist_march(word[7:0], word[15:8], word[16] ? 16 : 1024);
                end

                OP_BIST_WORDS: begin
                    if (word[0])
                        bist_parity_read(word[15:8]);
                    if (word[1])
                        bist_address_march();
                end

                OP_EXPECT_FAIL: begin
                    repeat (8) @(negedge clk_core);
                    if (bist_fail !== word[15:0])
                        fail($sformatf("bist_fail %04h, expected %04h", bist_fail, word[15:0]));
                    else
                        $display("bist_fail %04h as expected", bist_fail);
                end

                OP_BIST_EXIT: begin
                    longint unsigned limit;
                    logic [15:0]     flags;
                    @(negedge clk_core);
                    flags   = bist_fail;
                    bist_en = 1'b0;
                    limit = core_cycle + word[31:0];
                    @(negedge clk_core);
                    @(negedge clk_core);
                    if (bist_ready !== 1'b0)
                        fail("bist_ready still high after bist_en fell");
                    while (!(stamp_ready === 1'b1 && pix_frame_ready === 1'b1) && core_cycle < limit)
                        @(negedge clk_core);
                    if (core_cycle >= limit)
                        fail("stamps or frames not accepted again after memory test");
                    if (bist_fail !== flags)
                        fail($sformatf("fail flags %04h changed to %04h after memory test", flags, bist_fail));
                end

                OP_FAULT: begin
                    if (word[12])
                        clear_faults();
                    else if (word[13]) begin
                        fault_every       = 1'b1;
                        fault_every_bit   = int'(word[9:4]);
                        fault_every_value = word[10];
                    end else begin
                        fault_on[word[3:0]]    = word[11];
                        fault_bit[word[3:0]]   = int'(word[9:4]);
                        fault_value[word[3:0]] = word[10];
                    end
                end

                OP_LOG_CLEAR: clear_log();

                OP_CLEAR_FIG: begin
                    int cycles;
                    if (write_count == 0)
                        fail("no macro write in the clear window");
                    else begin
                        cycles = $rtoi((last_write_ns - first_write_ns) / core_period_ns + 0.5) + 1;
                        $display("column clear: %0d writes in %0d core cycles", write_count, cycles);
                        if (word[31:0] != 0 && write_count != word[31:0])
                            fail($sformatf("column clear wrote %0d words, expected %0d", write_count, word[31:0]));
                        if (clear_cycles_figure < cycles)
                            clear_cycles_figure = cycles;
                    end
                end

                OP_FIGURE_TIME: begin
                    @(negedge clk_core);
                    if (word[7:0] == 0)
                        $display("FIGURE standby_start_ns %0d", longint'($realtime));
                    else
                        $display("FIGURE standby_end_ns %0d", longint'($realtime));
                end

                OP_DISP_PERIOD: begin
                    disp_stopped = word[31:0] == 0;
                    if (!disp_stopped)
                        disp_period_ns = real'(word[31:0]) / 1000.0;
                end

                OP_STAMP_HOLD: begin
                    @(negedge clk_core);
                    background_busy = 1'b1;
                    fork
                        automatic logic [31:0] held = word[31:0];
                        begin
                            put_word(held, 1'b0);
                            end_words();
                            background_busy = 1'b0;
                        end
                    join_none
                end

                OP_IDLE_CHECK: begin
                    // nothing queued: no macro is written and every partition clock is stopped
                    repeat (64) @(negedge clk_core);
                    clear_log();
                    repeat (word[31:0]) @(negedge clk_core);
                    if (write_count != 0 || clock_edges != 0)
                        fail($sformatf("%0d macro writes and %0d macro clock edges in %0d idle cycles",
                                       write_count, clock_edges, word[31:0]));
                end

                default: begin
                    fail($sformatf("unknown command %02h at word %0d", op, pc - 1));
                    return;
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    realtime watchdog_ns = 200.0e6;

    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period))
            core_period_ns = period;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 0);
        $readmemh({"tests/cases/", case_name, ".prog.hex"}, program_words);
        $readmemh({"tests/cases/", case_name, ".frames.hex"}, expect_words);
        $display("test %s, core clock %0.3f ns, display clock %0.3f ns", case_name, core_period_ns, disp_period_ns);

        // both resets from the start, at their stated level
        rst_core_n = 1'b0;
        rst_disp_n = 1'b0;
        repeat (4) @(negedge clk_disp);
        rst_core_n = 1'b1;
        rst_disp_n = 1'b1;

        run_program();

        if (frame_running || frame_queue.size() != 0 || request_active)
            fail("frame still pending at the end of the program");
        if (accepted_frames != started_frames + dropped_frames + aborted_requests)
            fail($sformatf("%0d frame requests accepted, %0d frames started, %0d dropped by a display reset, %0d aborted before their first beat",
                           accepted_frames, started_frames, dropped_frames, aborted_requests));
        if (guard_errors != 0)
            fail($sformatf("%0d macro accesses next to an A_BIST_EN change", guard_errors));
        if (lost_accesses != 0)
            fail($sformatf("%0d functional macro accesses in test mode", lost_accesses));
        if (test_write_errors != 0)
            fail($sformatf("%0d test writes stored other data than the background", test_write_errors));
        if (pin_errors != 0)
            fail($sformatf("%0d macro pin errors", pin_errors));
        if (frame_clocks_figure >= 0 && test_name == "workload")
            $display("FIGURE frame_clocks %0d", frame_clocks_figure);
        if (stamp_latency_figure >= 0)
            $display("FIGURE stamp_latency %0d", stamp_latency_figure);
        if (readout_latency_figure >= 0)
            $display("FIGURE readout_latency %0d", readout_latency_figure);
        if (clear_cycles_figure >= 0)
            $display("FIGURE clear_cycles %0d", clear_cycles_figure);
        if (stamp_wait_largest >= 0) begin
            $display("stamps under load written at most %0d core edges after acceptance", stamp_wait_largest);
            $display("FIGURE stamp_wait %0d", stamp_wait_largest);
        end
        if (hold_armed)
            fail("planned pix_ready hold never started");
        $display("%0d frames checked or run, %0d aborted, %0d words accepted, %0d errors",
                 finished_frames, aborted_frames, accepted_words, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog at %t", $realtime);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Clocks from their phase bits
    // ------------------------------------------------------------------------
    // Kept after every other process, so that each of those keeps the random
    // seed that its place in the module gives it (the pix_ready stalls).
    always @(core_phase) clk_core = core_phase;
    always @(disp_phase) clk_disp = disp_phase;

endmodule
