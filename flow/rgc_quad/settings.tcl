set design_top rgc_quad
set flow_sdc_files {constraints/rgc_quad_func.sdc}

# SYNTHESIS
# The legs are hardened apart and come in by their views, so synthesis keeps rgc as a black box.
set black_box_module rgc
set black_box_parameters {MODEL_TAPS}
