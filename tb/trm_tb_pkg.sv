// ============================================================================
// trm_tb_pkg.sv
// Shared state of the testbench and macro models
// ============================================================================

`timescale 1ns/1ps

package trm_tb_pkg;

    // ------------------------------------------------------------------------
    // Macro registry
    // ------------------------------------------------------------------------
    // Each model takes a slot at time 0. Its identity (4p + b) is learned
    // from the first data write after calibration is armed, because the
    // testbench only knows which word each calibration stamp lands in.
    int unsigned macro_count = 0;
    int          slot_identity [16] = '{default: -1};
    bit          calibrate = 1'b0;
    bit          checks_on = 1'b0;

    function automatic int register_macro();
        int slot;
        slot = macro_count;
        macro_count++;
        slot_identity[slot] = -1;
        return slot;
    endfunction

    // ------------------------------------------------------------------------
    // Access log
    // ------------------------------------------------------------------------
    longint unsigned write_count = 0;
    longint unsigned read_count  = 0;
    longint unsigned clock_edges = 0;
    realtime         first_write_ns = 0.0;
    realtime         last_write_ns  = 0.0;

    bit              data_write_seen = 1'b0;
    realtime         data_write_ns   = 0.0;
    int              data_write_slot = 0;
    logic [9:0]      data_write_addr = '0;
    logic [63:0]     data_write_word = '0;

    bit              read_seen = 1'b0;
    realtime         read_ns   = 0.0;
    int              read_slot = 0;
    logic [9:0]      read_addr = '0;

    // memory test accesses
    longint unsigned test_access_count = 0;
    realtime         test_access_ns    = 0.0;
    bit              test_access_write = 1'b0;
    logic [9:0]      test_access_addr  = '0;

    int unsigned     guard_errors = 0;
    int unsigned     core_resets  = 0;
    int unsigned     test_write_errors = 0;
    bit              check_test_writes = 1'b0;
    bit              test_write_replicated = 1'b0;
    logic [7:0]      test_backgrounds [2] = '{8'h00, 8'hFF};
    int unsigned     lost_accesses = 0;
    int unsigned     pin_errors   = 0;

    // first write of a watched word with its stamped nibble set
    bit              watch_armed  = 1'b0;
    int              watch_identity = 0;
    logic [9:0]      watch_addr   = '0;
    int              watch_nibble = 0;
    bit              watch_seen   = 1'b0;
    realtime         watch_ns     = 0.0;

    function automatic void clear_log();
        write_count     = 0;
        read_count      = 0;
        clock_edges     = 0;
        data_write_seen = 1'b0;
        read_seen       = 1'b0;
        test_access_count = 0;
    endfunction

    function automatic void log_write(int slot, realtime now, logic [9:0] addr,
                                      logic [63:0] word, bit has_data);
        if (write_count == 0)
            first_write_ns = now;
        last_write_ns = now;
        write_count++;
        if (has_data && !data_write_seen) begin
            data_write_seen = 1'b1;
            data_write_ns   = now;
            data_write_slot = slot;
            data_write_addr = addr;
            data_write_word = word;
        end
        if (has_data && calibrate && slot_identity[slot] < 0)
            slot_identity[slot] = int'(addr);
        if (watch_armed && !watch_seen && slot_identity[slot] == watch_identity && addr == watch_addr
            && word[4 * watch_nibble +: 4] != 4'h0) begin
            watch_seen = 1'b1;
            watch_ns   = now;
        end
    endfunction

    function automatic void log_read(int slot, realtime now, logic [9:0] addr);
        read_count++;
        if (!read_seen) begin
            read_seen = 1'b1;
            read_ns   = now;
            read_slot = slot;
            read_addr = addr;
        end
    endfunction

    function automatic void log_test_access(realtime now, bit write, logic [9:0] addr);
        test_access_count++;
        test_access_ns    = now;
        test_access_write = write;
        test_access_addr  = addr;
    endfunction

    // ------------------------------------------------------------------------
    // Fault injection, by identity
    // ------------------------------------------------------------------------
    bit fault_on    [16] = '{default: 1'b0};
    int fault_bit   [16] = '{default: 0};
    bit fault_value [16] = '{default: 1'b0};
    bit fault_every       = 1'b0;
    int fault_every_bit   = 0;
    bit fault_every_value = 1'b0;

    function automatic void clear_faults();
        for (int i = 0; i < 16; i++)
            fault_on[i] = 1'b0;
        fault_every = 1'b0;
    endfunction

    function automatic int identity_slot(int identity);
        for (int slot = 0; slot < 16; slot++)
            if (slot < int'(macro_count) && slot_identity[slot] == identity)
                return slot;
        return -1;
    endfunction

endpackage
