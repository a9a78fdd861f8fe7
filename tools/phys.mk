# settings of the router that the clock tree and routing stages take from a hook file
PHYS_HOOK := tools/phys_hook.tcl
