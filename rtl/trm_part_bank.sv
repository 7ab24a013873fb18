// ============================================================================
// trm_part_bank.sv
// SRAM bank with read data register and BIST compare
// ============================================================================

module trm_part_bank (
    input  logic         clk,
    input  logic         rst_n,

    // functional port
    input  logic         func_ok,
    input  logic         read_enable,
    input  logic [9:0]   read_address,
    input  logic         write_enable,
    input  logic [9:0]   write_address,
    input  logic [63:0]  write_data,
    output logic [63:0]  read_data,

    // memory test port
    input  logic         bist_mode,
    input  logic         bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [9:0]   bist_addr,
    input  logic [7:0]   bist_data,
    input  logic         bist_check,
    input  logic [7:0]   bist_expected,
    input  logic         bist_clear,
    output logic         bist_fail
);

    logic        mem_enable;
    logic [9:0]  address;
    logic [63:0] macro_data;

    assign mem_enable = (read_enable || write_enable) && func_ok;
    assign address    = write_enable ? write_address : read_address;

    trm_sram u_sram (
        .clk               (clk),
        .mem_enable        (mem_enable),
        .write_enable      (write_enable),
        .read_enable       (read_enable),
        .address           (address),
        .write_data        (write_data),
        .read_data         (macro_data),
        .bist_mode         (bist_mode),
        .bist_mem_enable   (bist_men),
        .bist_write_enable (bist_wen),
        .bist_read_enable  (bist_ren),
        .bist_address      (bist_addr),
        .bist_write_data   ({8{bist_data}})
    );

    // ------------------------------------------------------------------
    // read data register
    // ------------------------------------------------------------------
    // Loaded from A_DOUT at every edge with no logic in front, so that it
    // can be placed at the macro pins. The macro holds A_DOUT between reads.
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

    // ------------------------------------------------------------------
    // BIST fail flag
    // ------------------------------------------------------------------
    logic mismatch;

    assign mismatch = bist_check && (read_data != {8{bist_expected}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // checks
    // ------------------------------------------------------------------
    // slot rule
    a_one_access : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(read_enable && write_enable));

    // guard cycles around A_BIST_EN
    logic any_access;

    assign any_access = mem_enable || bist_men;

    // Each attempt spans two edges of the gated clock and is cancelled by a
    // reset at any time between them. A partition whose gate stops during a
    // reset has no edge inside it, and its next edge must not be compared
    // with the last one before the reset.
    a_bist_guard : assert property (
        @(posedge clk) disable iff (!rst_n)
        1'b1 |=> (bist_mode == $past(bist_mode)) || (!any_access && !$past(any_access)));

    // no access lost to the guard
    a_no_lost_access : assert property (
        @(posedge clk) disable iff (!rst_n)
        (read_enable || write_enable) |-> func_ok);

endmodule
