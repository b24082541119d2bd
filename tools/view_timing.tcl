source [file join [file dirname [info script]] .. flow parasitics.tcl]

# The views are timed as flat timing and sign-off time them, with the inputs of a gate that share one net switching
# one at a time. Switching together, the address decode gates that carry one net on two or three pins read 7 to 12 ps
# slower each, and the AHB setup arcs came out up to 21 ps over flat timing.
set_joint_inputs 0
