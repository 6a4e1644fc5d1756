# spare clusters
# Every logic cell must have a cluster within 25 um. Centres are chosen to reach every placed logic
# cell within 22 um, which leaves 3 um for the spread of a cluster's own cells.
set main_domain clk_core
set spare_domains {clk_core}
set flop_kinds {clk_core ff_core}
set cluster_radius 22
set domain_margin 0
set spare_limit_um 25

# The slice's spare flops sit behind its entry clock gate with every other register, so that a
# fix with a register behind the gate keeps the gate's timing and the idle slice stays stopped.
set spare_flops_gated 1
set flops_per_domain 2

# kinds and counts of one cluster, all RVT
source flow/tpe_top_b0/spare_cells.tcl
