# ----------------------------------------------------------------------------
# tools.mk
# Tool layer of the build, included by the top Makefile
# ----------------------------------------------------------------------------

include tools/flow.mk
include tools/eqcheck.mk
include tools/sim.mk
