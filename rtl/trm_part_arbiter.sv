// ============================================================================
// trm_part_arbiter.sv
// Bank arbiter, grant register and credit registers
// ============================================================================

// Release 1.1 added the stamp turn (stamp_waited, stamp_turn): a stamp head
// passed over at the last edge goes ahead of readout and maintenance.
// Reversing eco/trm_part_arbiter.patch gives release 1.0's arbiter.

module trm_part_arbiter (
    input  logic         clk,
    input  logic         rst_n,

    // grants allowed
    input  logic         grant_ok,

    // queue heads
    input  logic         stamp_valid,
    input  logic [31:0]  stamp_data,
    input  logic         maint_valid,
    input  logic [36:0]  maint_data,
    input  logic         read_valid,
    input  logic [25:0]  read_data,

    // queue pops
    output logic         stamp_pop,
    output logic         maint_pop,
    output logic         read_pop,

    // read stage, for the slot rule
    input  logic         read_stage_access,
    input  logic [1:0]   read_stage_bank,

    // credit pulses
    output logic         credit_stamp,
    output logic         credit_maint,
    output logic         credit_read,

    // grant register
    output logic         grant_valid,
    output logic         grant_access,
    output logic [3:0]   grant_bank_select,
    output logic [1:0]   grant_bank,
    output logic [9:0]   grant_address,
    output logic [15:0]  grant_mask,
    output logic [3:0]   grant_code,
    output logic [3:0]   grant_trail,
    output logic         grant_stamp,
    output logic         grant_clear,
    output logic         grant_expire,
    output logic         grant_readout,
    output logic         grant_table_write
);

    // ------------------------------------------------------------------
    // head fields
    // ------------------------------------------------------------------
    logic [1:0] stamp_bank;
    logic [1:0] maint_bank;
    logic [1:0] read_bank;
    logic       read_table_write;

    assign stamp_bank       = stamp_data[31:30];
    assign maint_bank       = maint_data[36:35];
    assign read_bank        = read_data[24:23];
    assign read_table_write = read_data[25];

    // ------------------------------------------------------------------
    // eligibility and priority
    // ------------------------------------------------------------------
    logic stamp_blocked;
    logic maint_blocked;
    logic read_blocked;
    logic stamp_eligible;
    logic maint_eligible;
    logic read_eligible;

    // A head whose bank is in the read stage must wait, because that grant
    // writes its bank at the edge at which this head would read it. A table
    // write accesses no bank and is always eligible.
    assign stamp_blocked = read_stage_access && (read_stage_bank == stamp_bank);
    assign maint_blocked = read_stage_access && (read_stage_bank == maint_bank);
    assign read_blocked  = read_stage_access && (read_stage_bank == read_bank);

    // A stamp head that was passed over at the last edge goes first as soon
    // as the slot rule lets it, ahead of readout and maintenance. Only the
    // slot rule can then hold it, so it is granted at most three cycles after
    // it reaches the head.
    logic stamp_waited;
    logic stamp_turn;

    assign stamp_eligible = stamp_valid && !stamp_blocked;
    assign stamp_turn     = stamp_waited && stamp_eligible;
    assign read_eligible  = read_valid && !stamp_turn && (read_table_write || !read_blocked);
    assign maint_eligible = maint_valid && !stamp_turn && !maint_blocked;

    assign read_pop  = grant_ok && read_eligible;
    assign maint_pop = grant_ok && !read_eligible && maint_eligible;
    assign stamp_pop = grant_ok && !read_eligible && !maint_eligible && stamp_eligible;

    // ------------------------------------------------------------------
    // next grant
    // ------------------------------------------------------------------
    logic         next_valid;
    logic         next_access;
    logic [1:0]   next_bank;
    logic [9:0]   next_address;
    logic [15:0]  next_mask;
    logic [3:0]   next_code;
    logic [3:0]   next_trail;
    logic         next_stamp;
    logic         next_clear;
    logic         next_expire;
    logic         next_readout;
    logic         next_table_write;

    // The payload follows eligibility alone and grant_ok gates only the
    // control bits. It is read only with grant_valid.
    always_comb begin
        next_valid       = read_pop || maint_pop || stamp_pop;
        next_access      = 1'b0;
        next_bank        = stamp_bank;
        next_address     = stamp_data[29:20];
        next_mask        = stamp_data[15:0];
        next_code        = stamp_data[19:16];
        next_trail       = maint_data[19:16];
        next_stamp       = 1'b0;
        next_clear       = 1'b0;
        next_expire      = 1'b0;
        next_readout     = 1'b0;
        next_table_write = 1'b0;
        if (read_eligible) begin
            // A table write carries its value in the mask and its index in
            // the code.
            next_access      = !read_table_write;
            next_bank        = read_bank;
            next_address     = read_data[22:13];
            next_mask        = {8'h00, read_data[7:0]};
            next_code        = read_table_write ? read_data[11:8] : read_data[12:9];
            next_trail       = read_data[8:5];
            next_readout     = !read_table_write;
            next_table_write = read_table_write;
        end else if (maint_eligible) begin
            next_access  = 1'b1;
            next_bank    = maint_bank;
            next_address = maint_data[34:25];
            next_mask    = maint_data[15:0];
            next_code    = maint_data[23:20];
            next_trail   = maint_data[19:16];
            next_clear   = !maint_data[24];
            next_expire  = maint_data[24];
        end else begin
            next_access = stamp_eligible;
            next_stamp  = 1'b1;
        end
        next_access = next_access && grant_ok;
    end

    // ------------------------------------------------------------------
    // grant, credit and stamp wait registers
    // ------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_valid       <= 1'b0;
            grant_access      <= 1'b0;
            grant_bank_select <= 4'b0000;
            credit_stamp      <= 1'b0;
            credit_maint      <= 1'b0;
            credit_read       <= 1'b0;
            stamp_waited      <= 1'b0;
        end else begin
            grant_valid       <= next_valid;
            grant_access      <= next_access;
            grant_bank_select <= {4{next_access}} & (4'b0001 << next_bank);
            credit_stamp      <= stamp_pop;
            credit_maint      <= maint_pop;
            credit_read       <= read_pop;
            stamp_waited      <= stamp_valid && !stamp_pop;
        end
    end

    // grant payload
    always_ff @(posedge clk) begin
        grant_bank        <= next_bank;
        grant_address     <= next_address;
        grant_mask        <= next_mask;
        grant_code        <= next_code;
        grant_trail       <= next_trail;
        grant_stamp       <= next_stamp;
        grant_clear       <= next_clear;
        grant_expire      <= next_expire;
        grant_readout     <= next_readout;
        grant_table_write <= next_table_write;
    end

endmodule
