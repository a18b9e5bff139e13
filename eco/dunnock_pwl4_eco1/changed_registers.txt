# Registers of the frozen layout whose next-state logic the patch changes
u_regs.fault
u_regs.register_snapshot[*]
