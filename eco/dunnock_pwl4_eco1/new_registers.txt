# Registers that the patch adds, by name without the type suffix of synthesis
g_lane[0].u_lane.u_ctrl.result_not_converged
g_lane[1].u_lane.u_ctrl.result_not_converged
g_lane[2].u_lane.u_ctrl.result_not_converged
g_lane[3].u_lane.u_ctrl.result_not_converged
u_regs.not_converged_events[0]
u_regs.not_converged_events[1]
u_regs.not_converged_events[2]
u_regs.select_not_converged
u_regs.u_not_converged_count.high[0]
u_regs.u_not_converged_count.high[10]
u_regs.u_not_converged_count.high[11]
u_regs.u_not_converged_count.high[1]
u_regs.u_not_converged_count.high[2]
u_regs.u_not_converged_count.high[3]
u_regs.u_not_converged_count.high[4]
u_regs.u_not_converged_count.high[5]
u_regs.u_not_converged_count.high[6]
u_regs.u_not_converged_count.high[7]
u_regs.u_not_converged_count.high[8]
u_regs.u_not_converged_count.high[9]
u_regs.u_not_converged_count.high_full
u_regs.u_not_converged_count.high_plus_one[0]
u_regs.u_not_converged_count.high_plus_one[10]
u_regs.u_not_converged_count.high_plus_one[11]
u_regs.u_not_converged_count.high_plus_one[1]
u_regs.u_not_converged_count.high_plus_one[2]
u_regs.u_not_converged_count.high_plus_one[3]
u_regs.u_not_converged_count.high_plus_one[4]
u_regs.u_not_converged_count.high_plus_one[5]
u_regs.u_not_converged_count.high_plus_one[6]
u_regs.u_not_converged_count.high_plus_one[7]
u_regs.u_not_converged_count.high_plus_one[8]
u_regs.u_not_converged_count.high_plus_one[9]
u_regs.u_not_converged_count.low[0]
u_regs.u_not_converged_count.low[1]
u_regs.u_not_converged_count.low[2]
u_regs.u_not_converged_count.low[3]
u_regs.u_not_converged_count.saturated
