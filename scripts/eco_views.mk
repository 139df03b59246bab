# ============================================================================
# eco_views.mk
# Hand-off views of a metal-only revision
# ============================================================================

# The rules of views.mk on the changed block. The caller names the layout,
# the views folder, the changed sources' constraints, the release, the
# revision's sign-off configuration and the committed folder; the layout's
# own files come from eco.mk and have no rule here.
include tools/flow.mk

.PHONY: FORCE
FORCE:

include scripts/views.mk
