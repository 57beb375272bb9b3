# The credit pool's grant and loan paths are the top's longest. Setup repair runs here, before legalization,
# because the flow's next timing repair comes only after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
