// ============================================================================
// trm_top.sv
// Elver-TRM true-motion trail memory, top level
// ============================================================================

module trm_top #(
    parameter int REORDER_DEPTH = 4
) (
    // core clock domain, west edge
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         stamp_valid,
    output logic         stamp_ready,
    input  logic [31:0]  stamp_data,

    // display clock domain, east edge
    input  logic         clk_disp,
    input  logic         rst_disp_n,
    output logic         pix_valid,
    input  logic         pix_ready,
    output logic [31:0]  pix_data,
    output logic         pix_sof,
    input  logic         pix_frame,
    output logic         pix_frame_ready,

    // scan, south edge
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out,

    // memory test, south edge
    input  logic         bist_en,
    output logic         bist_ready,
    input  logic         bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [9:0]   bist_addr,
    input  logic [7:0]   bist_data,
    output logic [15:0]  bist_fail
);

    // ========================================================================
    // Resets
    // ========================================================================
    logic rst_core_sync_n;
    logic rst_disp_sync_n;

    trm_sync u_core_reset_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (1'b1),
        .q     (rst_core_sync_n)
    );

    trm_sync u_disp_reset_sync (
        .clk   (clk_disp),
        .rst_n (rst_disp_n),
        .d     (1'b1),
        .q     (rst_disp_sync_n)
    );

    // ========================================================================
    // Gated clocks
    // ========================================================================
    // The readout sequencer and the reorder buffer lie in opposite strips,
    // and each has its own gate with an enable from its own strip.
    logic clk_read;
    logic clk_reorder;
    logic clk_serial;
    logic read_enable;
    logic reorder_enable;
    logic serial_enable;

    trm_clock_gate u_read_gate (
        .clk         (clk_core),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_read)
    );

    trm_clock_gate u_reorder_gate (
        .clk         (clk_core),
        .enable      (reorder_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_reorder)
    );

    trm_clock_gate u_serial_gate (
        .clk         (clk_disp),
        .enable      (serial_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_serial)
    );

    // ========================================================================
    // Ingress: input register, decoder, integrator
    // ========================================================================
    logic        head_valid;
    logic [31:0] head_data;
    logic        head_take;
    logic        input_open;
    logic        commit_hold;
    logic        route_ready;
    logic        sweep_busy;
    logic        table_issued;
    logic        read_hold;
    logic [3:0]  reads_outstanding;
    logic        frame_start_west;
    logic        frame_done_clean;
    logic        stamp_go;
    logic [16:0] velocity_x;
    logic [16:0] velocity_y;
    logic [23:0] period_last;
    logic        period_write;
    logic [3:0]  trail;
    logic [3:0]  epoch;
    logic        sweep_start;
    logic        table_pending;
    logic [3:0]  table_index;
    logic [7:0]  table_value;
    logic [7:0]  entry_zero;
    logic [8:0]  position_x;
    logic [8:0]  position_y;

    trm_top_input u_input (
        .clk         (clk_core),
        .rst_n       (rst_core_sync_n),
        .stamp_valid (stamp_valid),
        .stamp_ready (stamp_ready),
        .stamp_data  (stamp_data),
        .open        (input_open),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_take   (head_take)
    );

    trm_top_decode u_decode (
        .clk               (clk_core),
        .rst_n             (rst_core_sync_n),
        .head_valid        (head_valid),
        .head_type         (head_data[31:30]),
        .head_select       (head_data[29:26]),
        .head_value        (head_data[23:0]),
        .head_take         (head_take),
        .commit_hold       (commit_hold),
        .route_ready       (route_ready),
        .sweep_busy        (sweep_busy),
        .table_issued      (table_issued),
        .reads_outstanding (reads_outstanding),
        .read_hold         (read_hold),
        .frame_start       (frame_start_west),
        .frame_done_clean  (frame_done_clean),
        .stamp_go          (stamp_go),
        .velocity_x        (velocity_x),
        .velocity_y        (velocity_y),
        .period_last       (period_last),
        .period_write      (period_write),
        .trail             (trail),
        .epoch             (epoch),
        .sweep_start       (sweep_start),
        .table_pending     (table_pending),
        .table_index       (table_index),
        .table_value       (table_value),
        .entry_zero        (entry_zero)
    );

    trm_top_integrator u_integrator (
        .clk          (clk_core),
        .rst_n        (rst_core_sync_n),
        .velocity_x   (velocity_x),
        .velocity_y   (velocity_y),
        .period_last  (period_last),
        .period_write (period_write),
        .position_x   (position_x),
        .position_y   (position_y)
    );

    // ========================================================================
    // Stamp router and scroll-clear sequencer
    // ========================================================================
    logic [8:0]  offset_x;
    logic [8:0]  offset_y;
    logic [3:0]  credit_stamp;
    logic [3:0]  credit_maint;
    logic [3:0]  credit_read;
    logic [3:0]  stamp_request;
    logic [31:0] stamp_even;
    logic [31:0] stamp_odd;
    logic [3:0]  stamp_next;
    logic        stamps_idle;
    logic [3:0]  stamps_outstanding;
    logic [1:0]  step_x;
    logic [1:0]  step_y;
    logic        plane_invalidate;
    logic        plane_clear_start;
    logic        plane_valid;
    logic        sequencer_busy;
    logic [3:0]  maint_request;
    logic [36:0] maint_word;
    logic [3:0]  maint_next;
    logic        maint_idle;
    logic [3:0]  maint_outstanding;

    trm_top_router u_router (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .head_data          (head_data[29:0]),
        .stamp_go           (stamp_go),
        .route_ready        (route_ready),
        .offset_x           (offset_x),
        .offset_y           (offset_y),
        .epoch              (epoch),
        .credit             (credit_stamp),
        .stamp_valid        (stamp_request),
        .even_data          (stamp_even),
        .odd_data           (stamp_odd),
        .stamp_valid_next   (stamp_next),
        .stamps_idle        (stamps_idle),
        .stamps_outstanding (stamps_outstanding)
    );

    trm_top_maint u_maint (
        .clk               (clk_core),
        .rst_n             (rst_core_sync_n),
        .position_x        (position_x),
        .position_y        (position_y),
        .stamps_idle       (stamps_idle),
        .offset_x          (offset_x),
        .offset_y          (offset_y),
        .commit_hold       (commit_hold),
        .step_x            (step_x),
        .step_y            (step_y),
        .plane_invalidate  (plane_invalidate),
        .plane_clear_start (plane_clear_start),
        .plane_valid       (plane_valid),
        .sweep_start       (sweep_start),
        .epoch             (epoch),
        .trail             (trail),
        .sweep_busy        (sweep_busy),
        .sequencer_busy    (sequencer_busy),
        .credit            (credit_maint),
        .maint_valid       (maint_request),
        .maint_data        (maint_word),
        .maint_valid_next  (maint_next),
        .maint_idle        (maint_idle),
        .maint_outstanding (maint_outstanding)
    );

    // ========================================================================
    // Memory test
    // ========================================================================
    logic        drained;
    logic        bist_close;
    logic        bist_active;
    logic        part_bist_en;
    logic        part_men;
    logic        part_wen;
    logic        part_ren;
    logic [9:0]  part_addr;
    logic [7:0]  part_data;
    logic [15:0] part_fail;

    trm_top_bist u_bist (
        .clk               (clk_core),
        .rst_n             (rst_core_sync_n),
        .bist_en           (bist_en),
        .bist_ready        (bist_ready),
        .bist_men          (bist_men),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_fail         (bist_fail),
        .drained           (drained),
        .bist_close        (bist_close),
        .bist_active       (bist_active),
        .plane_invalidate  (plane_invalidate),
        .plane_clear_start (plane_clear_start),
        .part_bist_en      (part_bist_en),
        .part_men          (part_men),
        .part_wen          (part_wen),
        .part_ren          (part_ren),
        .part_addr         (part_addr),
        .part_data         (part_data),
        .part_fail         (part_fail)
    );

    assign input_open = plane_valid && !bist_close;

    // ========================================================================
    // Readout sequencer, ingress strip
    // ========================================================================
    logic          link_up_west;
    logic          frame_running;
    logic          frame_clean;
    logic [3:0]    pop_west;
    logic          row_pop_west;
    logic [3:0]    read_request;
    logic [25:0]   read_word;
    logic [3:0]    read_next;
    logic [3:0]    reserve;
    logic          row_push;
    logic [8:0]    row_view;
    logic [3:0]    row_fine;
    logic          row_column_odd;
    logic          row_world_odd;
    logic [3:0]    slots_outstanding;
    logic          readout_busy;

    trm_top_readout #(.DEPTH(REORDER_DEPTH)) u_readout (
        .clk               (clk_read),
        .rst_n             (rst_core_sync_n),
        .frame_start       (frame_start_west),
        .link_up           (link_up_west),
        .issue_hold        (read_hold),
        .frame_running     (frame_running),
        .frame_clean       (frame_clean),
        .offset_x          (offset_x),
        .offset_y          (offset_y),
        .epoch             (epoch),
        .trail             (trail),
        .table_pending     (table_pending),
        .table_index       (table_index),
        .table_value       (table_value),
        .table_issued      (table_issued),
        .credit            (credit_read),
        .slot_pop          (pop_west),
        .row_pop           (row_pop_west),
        .read_valid        (read_request),
        .read_data         (read_word),
        .read_valid_next   (read_next),
        .reserve           (reserve),
        .row_push          (row_push),
        .row_view          (row_view),
        .row_fine          (row_fine),
        .row_column_odd    (row_column_odd),
        .row_world_odd     (row_world_odd),
        .reads_outstanding (reads_outstanding),
        .slots_outstanding (slots_outstanding),
        .busy              (readout_busy)
    );

    assign read_enable = frame_start_west || table_pending || readout_busy;

    // ========================================================================
    // Ingress to egress strip
    // ========================================================================
    // Every signal between the strips leaves a register and enters one, so
    // that the 3.3 mm across the array carry no logic. The receiving
    // registers run on the free clock and never miss a pulse at a closed gate.
    logic [3:0] reserve_west;
    logic [3:0] reserve_east;
    logic       row_push_west;
    logic       row_push_east;
    logic [8:0] row_view_west;
    logic [8:0] row_view_east;
    logic [3:0] row_fine_west;
    logic [3:0] row_fine_east;
    logic       row_column_odd_west;
    logic       row_column_odd_east;
    logic       row_world_odd_west;
    logic       row_world_odd_east;
    logic [1:0] step_x_east;
    logic [1:0] step_y_east;
    logic [1:0] step_x_late;
    logic [1:0] step_y_late;
    logic [7:0] entry_zero_east;
    logic       frame_running_east;
    logic       frames_allowed_west;
    logic       frames_allowed_east;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            reserve_west        <= 4'b0000;
            row_push_west       <= 1'b0;
            frames_allowed_west <= 1'b0;
        end else begin
            reserve_west        <= reserve;
            row_push_west       <= row_push;
            frames_allowed_west <= plane_valid && !bist_active;
        end
    end

    always_ff @(posedge clk_core) begin
        row_view_west       <= row_view;
        row_fine_west       <= row_fine;
        row_column_odd_west <= row_column_odd;
        row_world_odd_west  <= row_world_odd;
    end

    // The row marks reach the reorder buffer two edges after the offset
    // that they took, so each commit step is delayed by two edges as well.
    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            reserve_east        <= 4'b0000;
            row_push_east       <= 1'b0;
            step_x_east         <= 2'b00;
            step_y_east         <= 2'b00;
            step_x_late         <= 2'b00;
            step_y_late         <= 2'b00;
            entry_zero_east     <= '0;
            frame_running_east  <= 1'b0;
            frames_allowed_east <= 1'b0;
        end else begin
            reserve_east        <= reserve_west;
            row_push_east       <= row_push_west;
            step_x_east         <= step_x;
            step_y_east         <= step_y;
            step_x_late         <= step_x_east;
            step_y_late         <= step_y_east;
            entry_zero_east     <= entry_zero;
            frame_running_east  <= frame_running;
            frames_allowed_east <= frames_allowed_west;
        end
    end

    always_ff @(posedge clk_core) begin
        row_view_east       <= row_view_west;
        row_fine_east       <= row_fine_west;
        row_column_odd_east <= row_column_odd_west;
        row_world_odd_east  <= row_world_odd_west;
    end

    // ========================================================================
    // Reorder buffer, egress strip
    // ========================================================================
    logic          core_link_up;
    logic [3:0]    slot_pop;
    logic          row_pop;
    logic [3:0]    response_valid;
    logic [127:0]  response_data [4];
    logic          fifo_space;
    logic          fifo_write;
    logic [134:0]  fifo_entry;
    logic          frame_done;
    logic          reorder_busy;

    trm_top_reorder #(.DEPTH(REORDER_DEPTH)) u_reorder (
        .clk               (clk_reorder),
        .clk_free          (clk_core),
        .rst_n             (rst_core_sync_n),
        .test_mode         (test_mode),
        .link_up           (core_link_up),
        .reserve           (reserve_east),
        .pop               (slot_pop),
        .response_valid    (response_valid),
        .response_data     (response_data),
        .row_push          (row_push_east),
        .row_view          (row_view_east),
        .row_fine          (row_fine_east),
        .row_column_odd    (row_column_odd_east),
        .row_world_odd     (row_world_odd_east),
        .row_pop           (row_pop),
        .step_x            (step_x_late),
        .step_y            (step_y_late),
        .entry_zero        (entry_zero_east),
        .fifo_space        (fifo_space),
        .fifo_write        (fifo_write),
        .fifo_entry        (fifo_entry),
        .frame_done        (frame_done),
        .busy              (reorder_busy)
    );

    // ========================================================================
    // Asynchronous FIFO and display serializer
    // ========================================================================
    logic          fifo_empty_pointer;
    logic [2:0]    write_gray;
    logic [2:0]    read_gray;
    logic [134:0]  fifo_storage [4];
    logic          disp_link_up;
    logic          frame_active;
    logic          frame_end;
    logic          serial_flushed;

    trm_top_fifo_write u_fifo_write (
        .clk           (clk_reorder),
        .clk_free      (clk_core),
        .rst_n         (rst_core_sync_n),
        .test_mode     (test_mode),
        .write         (fifo_write),
        .entry         (fifo_entry),
        .space         (fifo_space),
        .flush         (!core_link_up),
        .empty_pointer (fifo_empty_pointer),
        .write_gray    (write_gray),
        .read_gray     (read_gray),
        .storage       (fifo_storage)
    );

    trm_top_serializer u_serializer (
        .clk          (clk_serial),
        .clk_free     (clk_disp),
        .rst_n        (rst_disp_sync_n),
        .link_up      (disp_link_up),
        .frame_active (frame_active),
        .frame_end    (frame_end),
        .flushed      (serial_flushed),
        .storage      (fifo_storage),
        .write_gray   (write_gray),
        .read_gray    (read_gray),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_data     (pix_data),
        .pix_sof      (pix_sof)
    );

    // ========================================================================
    // Link and frame handshakes between the domains
    // ========================================================================
    logic display_request;
    logic display_ack;
    logic core_ack;
    logic core_request;
    logic frame_pending;
    logic frame_ack;
    logic frame_start;
    logic core_flushed;
    logic frame_idle;

    assign frame_idle   = !frame_running_east && !reorder_busy;
    assign core_flushed = frame_idle && fifo_empty_pointer;

    trm_top_link_core u_link_core (
        .clk             (clk_core),
        .rst_n           (rst_core_sync_n),
        .display_request (display_request),
        .display_ack     (display_ack),
        .core_ack        (core_ack),
        .core_request    (core_request),
        .flushed         (core_flushed),
        .link_up         (core_link_up),
        .frame_pending   (frame_pending),
        .frame_ack       (frame_ack),
        .frames_allowed  (frames_allowed_east),
        .frame_idle      (frame_idle),
        .frame_running   (frame_running_east),
        .frame_start     (frame_start)
    );

    trm_top_link_disp u_link_disp (
        .clk             (clk_disp),
        .rst_n           (rst_disp_sync_n),
        .core_ack        (core_ack),
        .core_request    (core_request),
        .display_request (display_request),
        .display_ack     (display_ack),
        .flushed         (serial_flushed),
        .link_up         (disp_link_up),
        .pix_frame       (pix_frame),
        .pix_frame_ready (pix_frame_ready),
        .frame_pending   (frame_pending),
        .frame_ack       (frame_ack),
        .frames_open     (frames_allowed_west),
        .frame_active    (frame_active),
        .frame_end       (frame_end)
    );

    // ========================================================================
    // Egress to ingress strip
    // ========================================================================
    logic       link_up_east;
    logic       frame_start_east;
    logic       frame_done_east;
    logic       frame_done_west;
    logic [3:0] pop_east;
    logic       row_pop_east;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            link_up_east     <= 1'b0;
            frame_start_east <= 1'b0;
            frame_done_east  <= 1'b0;
            pop_east         <= 4'b0000;
            row_pop_east     <= 1'b0;
        end else begin
            link_up_east     <= core_link_up;
            frame_start_east <= frame_start;
            frame_done_east  <= frame_done;
            pop_east         <= slot_pop;
            row_pop_east     <= row_pop;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            link_up_west     <= 1'b0;
            frame_start_west <= 1'b0;
            frame_done_west  <= 1'b0;
            pop_west         <= 4'b0000;
            row_pop_west     <= 1'b0;
        end else begin
            link_up_west     <= link_up_east;
            frame_start_west <= frame_start_east;
            frame_done_west  <= frame_done_east;
            pop_west         <= pop_east;
            row_pop_west     <= row_pop_east;
        end
    end

    // A new frame or a link loss changes frame_clean two edges after
    // frame_done_west at the earliest, so the pair still belongs together.
    assign frame_done_clean = frame_done_west && frame_clean;

    // ========================================================================
    // Clock gate enables and memory test drain
    // ========================================================================
    assign reorder_enable = reorder_busy || (!core_link_up && !fifo_empty_pointer);

    assign serial_enable = frame_active || pix_valid || !disp_link_up;

    // The readout sequencer counts every reorder slot and row until its pop
    // comes back, so its busy covers the reorder buffer.
    assign drained = !head_valid && !sequencer_busy && !commit_hold && stamps_idle && maint_idle
                  && !table_pending && !frame_start_west && !readout_busy;

    // ========================================================================
    // Partition wake
    // ========================================================================
    logic [3:0] wake;

    trm_top_wake u_wake (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .stamp_next         (stamp_next),
        .maint_next         (maint_next),
        .read_next          (read_next),
        .stamps_outstanding (stamps_outstanding),
        .maint_outstanding  (maint_outstanding),
        .reads_outstanding  (reads_outstanding),
        .slots_outstanding  (slots_outstanding),
        .bist_wake          (bist_active),
        .wake               (wake)
    );

    // ========================================================================
    // Partitions
    // ========================================================================
    // u_part0 and u_part2 take their own requests on req_ and their east
    // neighbours' on thru_. The east partitions return both responses.
    //
    // The unused feedthrough inputs keep their valid bits low, and their data
    // bits take nets that already pass the same edge rather than ties. A
    // feedthrough loads its data only with its valid bit, so the data has no
    // effect, and no tie net has to cross the channel.
    logic [127:0] rsp_thru_unused;

    assign rsp_thru_unused = {stamp_odd, stamp_even, stamp_odd, stamp_even};
    logic         fwd_stamp_valid [4];
    logic [31:0]  fwd_stamp_data [4];
    logic         fwd_maint_valid [4];
    logic [36:0]  fwd_maint_data [4];
    logic         fwd_read_valid [4];
    logic [25:0]  fwd_read_data [4];
    logic         rsp_valid [4];
    logic [127:0] rsp_data [4];
    logic         rsp_fwd_valid [4];
    logic [127:0] rsp_fwd_data [4];

    trm_part u_part0 (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_sync_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[1:0]),
        .scan_out         (scan_out[1:0]),
        .wake             (wake[0]),
        .req_stamp_valid  (stamp_request[0]),
        .req_stamp_data   (stamp_even),
        .req_maint_valid  (maint_request[0]),
        .req_maint_data   (maint_word),
        .req_read_valid   (read_request[0]),
        .req_read_data    (read_word),
        .thru_stamp_valid (stamp_request[1]),
        .thru_stamp_data  (stamp_odd),
        .thru_maint_valid (maint_request[1]),
        .thru_maint_data  (maint_word),
        .thru_read_valid  (read_request[1]),
        .thru_read_data   (read_word),
        .fwd_stamp_valid  (fwd_stamp_valid[0]),
        .fwd_stamp_data   (fwd_stamp_data[0]),
        .fwd_maint_valid  (fwd_maint_valid[0]),
        .fwd_maint_data   (fwd_maint_data[0]),
        .fwd_read_valid   (fwd_read_valid[0]),
        .fwd_read_data    (fwd_read_data[0]),
        .credit_stamp     (credit_stamp[0]),
        .credit_maint     (credit_maint[0]),
        .credit_read      (credit_read[0]),
        .rsp_thru_valid   (1'b0),
        .rsp_thru_data    (rsp_thru_unused),
        .rsp_valid        (rsp_valid[0]),
        .rsp_data         (rsp_data[0]),
        .rsp_fwd_valid    (rsp_fwd_valid[0]),
        .rsp_fwd_data     (rsp_fwd_data[0]),
        .bist_en          (part_bist_en),
        .bist_men         (part_men),
        .bist_wen         (part_wen),
        .bist_ren         (part_ren),
        .bist_addr        (part_addr),
        .bist_data        (part_data),
        .bist_fail        (part_fail[3:0])
    );

    trm_part u_part1 (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_sync_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:2]),
        .scan_out         (scan_out[3:2]),
        .wake             (wake[1]),
        .req_stamp_valid  (fwd_stamp_valid[0]),
        .req_stamp_data   (fwd_stamp_data[0]),
        .req_maint_valid  (fwd_maint_valid[0]),
        .req_maint_data   (fwd_maint_data[0]),
        .req_read_valid   (fwd_read_valid[0]),
        .req_read_data    (fwd_read_data[0]),
        .thru_stamp_valid (1'b0),
        .thru_stamp_data  (fwd_stamp_data[0]),
        .thru_maint_valid (1'b0),
        .thru_maint_data  (fwd_maint_data[0]),
        .thru_read_valid  (1'b0),
        .thru_read_data   (fwd_read_data[0]),
        .fwd_stamp_valid  (fwd_stamp_valid[1]),
        .fwd_stamp_data   (fwd_stamp_data[1]),
        .fwd_maint_valid  (fwd_maint_valid[1]),
        .fwd_maint_data   (fwd_maint_data[1]),
        .fwd_read_valid   (fwd_read_valid[1]),
        .fwd_read_data    (fwd_read_data[1]),
        .credit_stamp     (credit_stamp[1]),
        .credit_maint     (credit_maint[1]),
        .credit_read      (credit_read[1]),
        .rsp_thru_valid   (rsp_valid[0]),
        .rsp_thru_data    (rsp_data[0]),
        .rsp_valid        (rsp_valid[1]),
        .rsp_data         (rsp_data[1]),
        .rsp_fwd_valid    (rsp_fwd_valid[1]),
        .rsp_fwd_data     (rsp_fwd_data[1]),
        .bist_en          (part_bist_en),
        .bist_men         (part_men),
        .bist_wen         (part_wen),
        .bist_ren         (part_ren),
        .bist_addr        (part_addr),
        .bist_data        (part_data),
        .bist_fail        (part_fail[7:4])
    );

    trm_part u_part2 (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_sync_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[5:4]),
        .scan_out         (scan_out[5:4]),
        .wake             (wake[2]),
        .req_stamp_valid  (stamp_request[2]),
        .req_stamp_data   (stamp_even),
        .req_maint_valid  (maint_request[2]),
        .req_maint_data   (maint_word),
        .req_read_valid   (read_request[2]),
        .req_read_data    (read_word),
        .thru_stamp_valid (stamp_request[3]),
        .thru_stamp_data  (stamp_odd),
        .thru_maint_valid (maint_request[3]),
        .thru_maint_data  (maint_word),
        .thru_read_valid  (read_request[3]),
        .thru_read_data   (read_word),
        .fwd_stamp_valid  (fwd_stamp_valid[2]),
        .fwd_stamp_data   (fwd_stamp_data[2]),
        .fwd_maint_valid  (fwd_maint_valid[2]),
        .fwd_maint_data   (fwd_maint_data[2]),
        .fwd_read_valid   (fwd_read_valid[2]),
        .fwd_read_data    (fwd_read_data[2]),
        .credit_stamp     (credit_stamp[2]),
        .credit_maint     (credit_maint[2]),
        .credit_read      (credit_read[2]),
        .rsp_thru_valid   (1'b0),
        .rsp_thru_data    (rsp_thru_unused),
        .rsp_valid        (rsp_valid[2]),
        .rsp_data         (rsp_data[2]),
        .rsp_fwd_valid    (rsp_fwd_valid[2]),
        .rsp_fwd_data     (rsp_fwd_data[2]),
        .bist_en          (part_bist_en),
        .bist_men         (part_men),
        .bist_wen         (part_wen),
        .bist_ren         (part_ren),
        .bist_addr        (part_addr),
        .bist_data        (part_data),
        .bist_fail        (part_fail[11:8])
    );

    trm_part u_part3 (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_sync_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:6]),
        .scan_out         (scan_out[7:6]),
        .wake             (wake[3]),
        .req_stamp_valid  (fwd_stamp_valid[2]),
        .req_stamp_data   (fwd_stamp_data[2]),
        .req_maint_valid  (fwd_maint_valid[2]),
        .req_maint_data   (fwd_maint_data[2]),
        .req_read_valid   (fwd_read_valid[2]),
        .req_read_data    (fwd_read_data[2]),
        .thru_stamp_valid (1'b0),
        .thru_stamp_data  (fwd_stamp_data[2]),
        .thru_maint_valid (1'b0),
        .thru_maint_data  (fwd_maint_data[2]),
        .thru_read_valid  (1'b0),
        .thru_read_data   (fwd_read_data[2]),
        .fwd_stamp_valid  (fwd_stamp_valid[3]),
        .fwd_stamp_data   (fwd_stamp_data[3]),
        .fwd_maint_valid  (fwd_maint_valid[3]),
        .fwd_maint_data   (fwd_maint_data[3]),
        .fwd_read_valid   (fwd_read_valid[3]),
        .fwd_read_data    (fwd_read_data[3]),
        .credit_stamp     (credit_stamp[3]),
        .credit_maint     (credit_maint[3]),
        .credit_read      (credit_read[3]),
        .rsp_thru_valid   (rsp_valid[2]),
        .rsp_thru_data    (rsp_data[2]),
        .rsp_valid        (rsp_valid[3]),
        .rsp_data         (rsp_data[3]),
        .rsp_fwd_valid    (rsp_fwd_valid[3]),
        .rsp_fwd_data     (rsp_fwd_data[3]),
        .bist_en          (part_bist_en),
        .bist_men         (part_men),
        .bist_wen         (part_wen),
        .bist_ren         (part_ren),
        .bist_addr        (part_addr),
        .bist_data        (part_data),
        .bist_fail        (part_fail[15:12])
    );

    // responses at the east edges, in partition order
    assign response_valid[0] = rsp_fwd_valid[1];
    assign response_valid[1] = rsp_valid[1];
    assign response_valid[2] = rsp_fwd_valid[3];
    assign response_valid[3] = rsp_valid[3];
    assign response_data[0]  = rsp_fwd_data[1];
    assign response_data[1]  = rsp_data[1];
    assign response_data[2]  = rsp_fwd_data[3];
    assign response_data[3]  = rsp_data[3];

    // ========================================================================
    // Scan: the top's own chains are stitched in the layout
    // ========================================================================
    assign scan_out[9:8] = 2'b00;

endmodule
