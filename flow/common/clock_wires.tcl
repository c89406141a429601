# Clock nets are routed on Metal4 and above (see the global route hooks), so the tree is built and
# timed with Metal5 wires rather than the platform's average clock wire, which is three times as
# resistive. The placed channel's tree then estimated 0.53 ns of skew against 0.86.
source $::env(FLOW_DIR)/common/corner_rc.tcl
