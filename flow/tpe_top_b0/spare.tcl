# spare clusters
# Every logic cell must have a cluster within 25 um. Centres are chosen to reach every placed logic
# cell within 22 um, which leaves 3 um for the spread of a cluster's own cells. Clusters that reach
# the fabric side's registers hold fabric flops beside the core ones.
set main_domain clk_core
set spare_domains {clk_core clk_fabric}
set flop_kinds {clk_core ff_core clk_fabric ff_fabric}
set cluster_radius 22

# Clusters up to 15 um beyond the fabric side's cells hold fabric flops too, for the repair buffers
# that the later stages add on its nets.
set domain_margin 15
set spare_limit_um 25

# The top's spare flops are ungated leaves of their domain's clock.
set spare_flops_gated 0
set flops_per_domain 2

# kinds and counts of one cluster, all RVT
source flow/tpe_top_b0/spare_cells.tcl
