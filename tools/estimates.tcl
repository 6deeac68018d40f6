# ----------------------------------------------------------------------------
# estimates.tcl : layout tool estimates from the kit's extraction rules
# ----------------------------------------------------------------------------

# No stage of the flow sources this file; run 033's comparison of estimated
# and extracted slack did (runs/033/estimates.tcl). It stands apart from
# layout.tcl, whose content every stage's stamp holds.
proc layout_estimate_rules {rules} {
    set_extraction_rules_file $rules
    puts "layout: estimates from the rules in $rules"
}
