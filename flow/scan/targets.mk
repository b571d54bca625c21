# Scan flush targets

.PHONY: scan-flush scan-flush-engine scan-flush-top scan-flush-swapped davos_ctr-scan-flush

# shift every chain of the engine and the top
scan-flush:
	bash tools/scanflush.sh engine top

scan-flush-engine:
	bash tools/scanflush.sh engine

scan-flush-top:
	bash tools/scanflush.sh top

# engine copy with the first links of chains 0 and 1 exchanged, which must fail
scan-flush-swapped:
	bash tools/scanflush.sh swapped

# every chain of the engine and of the top's final netlist, and the swapped copy, as make signoff runs them
davos_ctr-scan-flush:
	bash tools/scanflush.sh --top-netlist $(TOP_RESULTS)/6_final.v engine top swapped
