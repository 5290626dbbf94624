# Leakage and clock ECO settings of the compact derivative, release 2.0
#
# The slice's ECO settings, with a smaller setup margin for the threshold
# swap and the endpoints that keep a larger one. The release 1.1 and 1.2
# ECOs read eco/config.mk alone.

include $(dir $(DESIGN_CONFIG))config.mk

# Setup margin of a swap, in ps
#
# On the derivative's routed layout of the first 2.0 build (run record
# Release 2.0: clean build and sign-off) the router's extraction read the
# func setup slack at SS of every register endpoint under 40 ps, outside the
# scheduler's beat registers below, at least 4.1 ps under sign-off's, and of
# every output port at least 58 ps under it, so 10 ps in the router's
# extraction leaves sign-off at least 14 ps on those paths. With the slice's
# 30 ps the swap refused 4,739 SLVT cells and the standard cells leaked 28%
# more than release 1.2's (run record Leakage swap of release 2.0).
export ECO_SWAP_SETUP_MARGIN = 10

# Endpoints that keep a larger margin
#
# Only 26 of the 10,707 endpoints under 200 ps read better in the router's
# extraction than in sign-off's, by up to 6.9 ps, all of them in the
# scheduler's skid and output beat registers. Each cell in the fan-in of
# every skid and output beat register keeps 17 ps, so that sign-off reads at
# least 10 ps there.
export ECO_SWAP_GUARD_FILE = $(dir $(DESIGN_CONFIG))compact_guard.tsv
