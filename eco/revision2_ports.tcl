# ======================================================================
# revision2_ports.tcl  Database pins of the revision 2 patch ports
# ======================================================================

# Registers go by their RTL name, which synthesis extends by a suffix
# after '$'.  The flag is the spare flop that the change takes; "old"
# is the net on the register's D pin before the change, "new" the net
# that the patch drives into it.
#  port         register                        pin  use
set revision2_ports {
    addr2_n      u_regs.access_addr[2]           QN   read
    addr3_n      u_regs.access_addr[3]           QN   read
    addr4_n      u_regs.access_addr[4]           QN   read
    addr5_n      u_regs.access_addr[5]           QN   read
    addr6_n      u_regs.access_addr[6]           QN   read
    addr7_n      u_regs.access_addr[7]           QN   read
    addr8_n      u_regs.access_addr[8]           QN   read
    addr9_n      u_regs.access_addr[9]           QN   read
    addr10_n     u_regs.access_addr[10]          QN   read
    addr11_n     u_regs.access_addr[11]          QN   read
    req_n        u_regs.u_req_sync.stage2        QN   read
    abandon_n    u_regs.abandon                  QN   read
    issue_n      u_regs.issue                    QN   read
    write_ack_n  u_sched.cl_wr_ack               QN   read
    read_ack_n   u_sched.cl_rd_ack               QN   read
    write_n      u_regs.access_we                QN   read
    wdata3_n     u_regs.access_wdata[3]          QN   read
    busy_n       u_filter.busy                   QN   read
    step0_n      u_filter.step[0]                QN   read
    step1_n      u_filter.step[1]                QN   read
    step2_n      u_filter.step[2]                QN   read
    step3_n      u_filter.step[3]                QN   read
    room_n       u_report.queue_room             QN   read
    reset_n      u_core_reset.rst_q              QN   read
    flag_n       spare                           QN   read
    rdata0_old   u_regs.core_rdata[0]            D    old
    rdata1_old   u_regs.core_rdata[1]            D    old
    rdata3_old   u_regs.core_rdata[3]            D    old
    rdata0_new   u_regs.core_rdata[0]            D    new
    rdata1_new   u_regs.core_rdata[1]            D    new
    rdata3_new   u_regs.core_rdata[3]            D    new
    flag_next    spare                           D    new
}

# the flag's clock, which picks the spare flop among those on its leaves,
# and the RTL register that the spare flop holds
set revision2_flag_clock    clk
set revision2_flag_register u_regs.report_stall_flag
