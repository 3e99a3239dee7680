# final report and GDS
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
# the fakeram views have no layout, so their cells stay empty in the GDS
export GDS_ALLOW_EMPTY = fakeram.*
