# ============================================================================
# net_check.tcl
# Implicit and undriven nets in the elaborated RTL
# ============================================================================

yosys -import

set top $::env(HDRM_NET_TOP)

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# Kit cells as blackboxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(HDRM_NET_LIBS)

# The flow's read_slang options, with an implicit net made an error. A wire
# named in a generate block ahead of its declaration becomes an undriven net
# of that block here, while the Verilator bench finds the module's wire.
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
    -Werror=implicit-net {*}$::env(HDRM_NET_FILES)

hierarchy -check -top $top

# The Tcl proc command hides the pass of that name
yosys proc
opt_clean -purge

# ----------------------------------------------------------------------------
# Undriven loads
# ----------------------------------------------------------------------------
check -assert
