# Second stage of the core reset synchronizer with its D input cut off
/u_core_sync\.stage2\$_DFF_P_ /,/;[[:space:]]*$/ s/\.D([^)]*)/.D()/
