# Layout tool hooks
#
# Procedures that the flow's stage scripts call where the layout tool does a
# step with a command of its own. A stage script sources this file (named
# LAYOUT_TOOL_HOOKS in tools.mk) and calls the procedure; another layout tool
# needs only its own body for each procedure here.

# Keep nets on a range of routing layers, as "M6-M7"
# The global and detailed routers and later repairs keep to the range, and
# nets behind buffers that repair adds take it over.
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
