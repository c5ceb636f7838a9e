# Router hook of the ECO stage: setup, hold, slew and antennas in rounds,
# each routed and extracted again. A third round stopped the router on an
# index fault in its buffer sites (LPN-0009), and the second round was
# already undone for no gain.
repair_routed_timing -rounds 2 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $build/reports/5_4_eco_drc.rpt]
