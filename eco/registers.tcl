# registers whose next state the patch changes
# The read data and both responses take the new addresses, command_seen leaves reset set, and the rest
# are the patch's own registers.
# Every other register keeps the fan-in cone that release 1.1 routed, and the equivalence check of
# sign-off compares each register of the result with the patched netlist.
set ::changed_registers {
    u_spine/u_axi_regs/s_axi_rdata*
    u_spine/u_axi_regs/s_axi_rresp*
    u_spine/u_axi_regs/s_axi_bresp*
    u_spine/u_counters/operations*
    u_spine/u_counters/cycles*
    u_spine/u_counters/accepted_seen*
    u_spine/u_counters/command_seen*
    u_spine/g_port*.u_ingress/accepted*
}
