# The router's own check of the finished layout, fillers and decaps included
detailed_route -check_only -output_drc $::stage_dir/reports/$::stage.drc.rpt
