// ======================================================================
// revision2_patch.v  Revision 2 logic in spare cell gates
// ======================================================================

// Inputs ending in _n are register QN pins (the scan flops have no Q),
// inputs ending in _old the nets on the changed registers' D pins, and
// the outputs their new D nets.  revision2_ports.tcl names each one in
// the database.
module revision2_patch (
    input  wire addr2_n,
    input  wire addr3_n,
    input  wire addr4_n,
    input  wire addr5_n,
    input  wire addr6_n,
    input  wire addr7_n,
    input  wire addr8_n,
    input  wire addr9_n,
    input  wire addr10_n,
    input  wire addr11_n,
    input  wire req_n,
    input  wire abandon_n,
    input  wire issue_n,
    input  wire write_ack_n,
    input  wire read_ack_n,
    input  wire write_n,
    input  wire wdata3_n,
    input  wire busy_n,
    input  wire step0_n,
    input  wire step1_n,
    input  wire step2_n,
    input  wire step3_n,
    input  wire room_n,
    input  wire reset_n,
    input  wire flag_n,
    input  wire rdata0_old,
    input  wire rdata1_old,
    input  wire rdata3_old,
    output wire rdata0_new,
    output wire rdata1_new,
    output wire rdata3_new,
    output wire flag_next
);

    // ------------------------------------------------------------------
    // Address bits 11:4 all zero
    // ------------------------------------------------------------------
    wire pair45, pair67, pair89, pair1011, low_zero, high_zero, upper_nonzero;

    NAND2x1_ASAP7_75t_L u_pair45   (.A(addr4_n),  .B(addr5_n),  .Y(pair45));
    NAND2x1_ASAP7_75t_L u_pair67   (.A(addr6_n),  .B(addr7_n),  .Y(pair67));
    NAND2x1_ASAP7_75t_L u_pair89   (.A(addr8_n),  .B(addr9_n),  .Y(pair89));
    NAND2x1_ASAP7_75t_L u_pair1011 (.A(addr10_n), .B(addr11_n), .Y(pair1011));
    NOR2x1_ASAP7_75t_L  u_low      (.A(pair45),   .B(pair67),   .Y(low_zero));
    NOR2x1_ASAP7_75t_L  u_high     (.A(pair89),   .B(pair1011), .Y(high_zero));
    NAND2x1_ASAP7_75t_L u_upper    (.A(low_zero), .B(high_zero), .Y(upper_nonzero));

    // ------------------------------------------------------------------
    // Read data load: req_sync, not abandoned, no cell-list read, and
    // issue or a cell-list write acknowledge
    // ------------------------------------------------------------------
    wire finishing, no_abandon_n, accepted, load_n, load;

    NAND2x1_ASAP7_75t_L u_finishing (.A(issue_n),      .B(write_ack_n), .Y(finishing));
    NAND2x1_ASAP7_75t_L u_abandon   (.A(abandon_n),    .B(read_ack_n),  .Y(no_abandon_n));
    NOR2x1_ASAP7_75t_L  u_accepted  (.A(req_n),        .B(no_abandon_n), .Y(accepted));
    NAND2x1_ASAP7_75t_L u_load_n    (.A(accepted),     .B(finishing),   .Y(load_n));
    NOR2x1_ASAP7_75t_L  u_load      (.A(load_n),       .B(upper_nonzero), .Y(load));

    // ------------------------------------------------------------------
    // Address bits 3:2
    // ------------------------------------------------------------------
    wire addr3, addr2, id_low, status_low, status_low_n;

    INVx1_ASAP7_75t_L   u_addr3      (.A(addr3_n), .Y(addr3));
    INVx1_ASAP7_75t_L   u_addr2      (.A(addr2_n), .Y(addr2));
    NOR2x1_ASAP7_75t_L  u_id_low     (.A(addr3),   .B(addr2),   .Y(id_low));
    NOR2x1_ASAP7_75t_L  u_status_low (.A(addr3_n), .B(addr2_n), .Y(status_low));
    NAND2x1_ASAP7_75t_L u_status_n   (.A(addr3),   .B(addr2),   .Y(status_low_n));

    // ------------------------------------------------------------------
    // ID 0x4E434D02 and STATUS bit 3
    // ------------------------------------------------------------------
    // A read of ID loads bits 1:0 as 01 in the old logic and a read of
    // STATUS loads bit 3 as 0, so each changed bit is the old D pin's
    // value inverted where the new value differs.  One XOR2 then stands
    // between the old read multiplexer and the register, which keeps the
    // read path's setup slack.
    wire load_id_n, load_id, load_status_n, flag_late_n, status_flag;

    NAND2x1_ASAP7_75t_L u_load_id_n   (.A(load),          .B(id_low),      .Y(load_id_n));
    INVx1_ASAP7_75t_L   u_load_id     (.A(load_id_n),     .Y(load_id));
    XOR2x1_ASAP7_75t_L  u_rdata0_new  (.A(rdata0_old),    .B(load_id),     .Y(rdata0_new));
    XOR2x1_ASAP7_75t_L  u_rdata1_new  (.A(rdata1_old),    .B(load_id),     .Y(rdata1_new));
    NAND2x1_ASAP7_75t_L u_load_status (.A(load),          .B(status_low),  .Y(load_status_n));
    BUFx2_ASAP7_75t_L   u_flag_late   (.A(flag_n),        .Y(flag_late_n));
    NOR2x1_ASAP7_75t_L  u_status_flag (.A(load_status_n), .B(flag_late_n), .Y(status_flag));
    XOR2x1_ASAP7_75t_L  u_rdata3_new  (.A(rdata3_old),    .B(status_flag), .Y(rdata3_new));

    // ------------------------------------------------------------------
    // Stall: busy, step 11 and no queue room
    // ------------------------------------------------------------------
    wire busy_step3, step1_step0, step2_room_n, step_n, stall;

    NOR2x1_ASAP7_75t_L  u_busy_step3  (.A(busy_n),     .B(step3_n), .Y(busy_step3));
    NOR2x1_ASAP7_75t_L  u_step1_step0 (.A(step1_n),    .B(step0_n), .Y(step1_step0));
    NAND2x1_ASAP7_75t_L u_step2_room  (.A(step2_n),    .B(room_n),  .Y(step2_room_n));
    NAND2x1_ASAP7_75t_L u_step        (.A(busy_step3), .B(step1_step0), .Y(step_n));
    NOR2x1_ASAP7_75t_L  u_stall       (.A(step_n),     .B(step2_room_n), .Y(stall));

    // ------------------------------------------------------------------
    // Clear: a write of 1 to STATUS bit 3
    // ------------------------------------------------------------------
    wire write_now, upper_bit3, write_bit3_n, clear, keep;

    NOR2x1_ASAP7_75t_L  u_write_now  (.A(issue_n),       .B(write_n),  .Y(write_now));
    NOR2x1_ASAP7_75t_L  u_upper_bit3 (.A(upper_nonzero), .B(wdata3_n), .Y(upper_bit3));
    NAND2x1_ASAP7_75t_L u_write_bit3 (.A(write_now),     .B(upper_bit3), .Y(write_bit3_n));
    NOR2x1_ASAP7_75t_L  u_clear      (.A(write_bit3_n),  .B(status_low_n), .Y(clear));
    NOR2x1_ASAP7_75t_L  u_keep       (.A(flag_n),        .B(clear),    .Y(keep));

    // ------------------------------------------------------------------
    // Flag: reset, else a stall sets it, else a clear clears it
    // ------------------------------------------------------------------
    wire flag_next_n;

    OAI22x1_ASAP7_75t_L u_flag_n    (.A1(reset_n), .A2(reset_n), .B1(stall), .B2(keep), .Y(flag_next_n));
    INVx1_ASAP7_75t_L   u_flag_next (.A(flag_next_n), .Y(flag_next));

endmodule
