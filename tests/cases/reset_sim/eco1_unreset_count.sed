# Feeds an unknown value into bit 0 of the NOT_CONVERGED counter, so that its read after reset must be unknown
/u_regs\.u_not_converged_count\.low\[0\]/,/;/ s/\.D([^)]*)/.D(1'bx)/
