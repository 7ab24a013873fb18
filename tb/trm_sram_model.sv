// ============================================================================
// trm_sram_model.sv
// Behavioural model of the 1024x64 single-port SRAM
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    import trm_tb_pkg::*;

    logic [63:0] memory [1024];
    logic [63:0] dout_function;
    logic [63:0] dout_test;
    logic        last_port_test;
    int          slot;

    // ------------------------------------------------------------------------
    // Power-up contents
    // ------------------------------------------------------------------------
    // The array starts with nonzero codes, so that a word missed by the plane
    // clear shows as a trail.
    initial begin
        logic [31:0] state;
        slot  = register_macro();
        state = 32'h9E37_79B9 ^ (32'(slot) * 32'h0101_0101);
        for (int a = 0; a < 1024; a++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            memory[a] = {state, ~state};
        end
        dout_function  = '0;
        dout_test      = '0;
        last_port_test = 1'b0;
    end

    function automatic logic [63:0] faulty(logic [63:0] word);
        int identity;
        identity = slot_identity[slot];
        if (identity >= 0 && fault_on[identity])
            word[fault_bit[identity]] = fault_value[identity];
        if (fault_every)
            word[fault_every_bit] = fault_every_value;
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Guard cycles around a change of A_BIST_EN
    // ------------------------------------------------------------------------
    // Sampled at every edge of A_CLK. An enable at the edge before or at the
    // edge after the change is an error.
    logic sampled_test_mode = 1'b0;
    logic sampled_enable    = 1'b0;
    bit   sampled_valid     = 1'b0;
    int unsigned sampled_resets = 0;

    always @(posedge A_CLK) begin
        logic enable;
        clock_edges++;
        enable = A_MEN | A_BIST_MEN;
        if (checks_on && ($isunknown(A_BIST_EN) || $isunknown(A_MEN) || $isunknown(A_BIST_MEN))) begin
            pin_errors++;
            $error("macro %0d: unknown enable at %t", slot, $realtime);
        end
        if (checks_on && A_DLY !== 1'b1) begin
            pin_errors++;
            $error("macro %0d: A_DLY is not tied high at %t", slot, $realtime);
        end
        // a functional access in test mode is dropped by the macro
        if (checks_on && A_BIST_EN === 1'b1 && A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1)) begin
            lost_accesses++;
            $error("macro %0d: functional access while A_BIST_EN is high at %t", slot, $realtime);
        end
        // Judged only between two edges after reset has acted, because a
        // random start state can show a change across the reset, and not
        // across a core reset, which ends a memory test without guard cycles.
        if (checks_on && sampled_valid && sampled_resets == core_resets
            && A_BIST_EN !== sampled_test_mode && (enable || sampled_enable)) begin
            guard_errors++;
            $error("macro %0d: access next to an A_BIST_EN change at %t", slot, $realtime);
        end
        sampled_test_mode = A_BIST_EN;
        sampled_enable    = enable;
        sampled_valid     = checks_on;
        sampled_resets    = core_resets;
    end

    // ------------------------------------------------------------------------
    // Functional port
    // ------------------------------------------------------------------------
    always @(posedge A_CLK) begin
        if (A_BIST_EN === 1'b0 && A_MEN === 1'b1) begin
            if (A_WEN === 1'b1) begin
                memory[A_ADDR] = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
                log_write(slot, $realtime, A_ADDR, memory[A_ADDR], |(A_DIN & A_BM));
                if (A_REN === 1'b1) begin
                    dout_function  <= memory[A_ADDR];
                    last_port_test <= 1'b0;
                end
            end else if (A_REN === 1'b1) begin
                dout_function  <= faulty(memory[A_ADDR]);
                last_port_test <= 1'b0;
                log_read(slot, $realtime, A_ADDR);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test port
    // ------------------------------------------------------------------------
    always @(posedge A_BIST_CLK) begin
        if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
            if (A_BIST_WEN === 1'b1) begin
                // a test write stores the background in every byte
                if (check_test_writes && (test_write_replicated ? A_BIST_DIN !== {8{A_BIST_DIN[7:0]}} :
                    A_BIST_DIN !== {8{test_backgrounds[0]}} && A_BIST_DIN !== {8{test_backgrounds[1]}})) begin
                    test_write_errors++;
                    $error("macro %0d: test write of %h at %t", slot, A_BIST_DIN, $realtime);
                end
                memory[A_BIST_ADDR] = (memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM);
                if (slot == 0)
                    log_test_access($realtime, 1'b1, A_BIST_ADDR);
                if (A_BIST_REN === 1'b1) begin
                    dout_test      <= memory[A_BIST_ADDR];
                    last_port_test <= 1'b1;
                end
            end else if (A_BIST_REN === 1'b1) begin
                dout_test      <= faulty(memory[A_BIST_ADDR]);
                last_port_test <= 1'b1;
                if (slot == 0)
                    log_test_access($realtime, 1'b0, A_BIST_ADDR);
            end
        end
    end

    assign A_DOUT = last_port_test ? dout_test : dout_function;

endmodule
