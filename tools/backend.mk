# Back-end tool settings

# Clock tree builder
# The builder spends skew on slack unless it is bounded. 40 ps leaves half of the
# 80 ps register budget for routing and the SRAM pins hung on afterwards, and a
# 45 ps slew aim stays clear of the 60 ps clock pin limit.
BACKEND_CTS_ARGS = -max_skew 40 -max_slew 45 -distance_between_buffers 40 -sink_clustering_size 20

# Router procs that the flow hooks call by their generic names
BACKEND_PNR_TCL = $(CURDIR)/tools/backend_pnr.tcl

# Netlist simulation in four states, from X, without cell delays
NETLIST_SIM = poppy sim --threads $(THREADS) -nospecify
