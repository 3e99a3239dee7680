# the router's own design-rule check of the ECO'd layout, every layer over the whole block; the
# routing session saw each changed net's stub apart from the net, so only this check judges them
# together
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
drt::check_drc -output_file $::env(REPORT)
set listing [open $::env(REPORT)]
set violations [regexp -all -line {^violation type:} [read $listing]]
close $listing
if {$violations} {
  error "ECO layout: $violations design-rule violations, see $::env(REPORT)"
}
puts "ECO layout: no design-rule violation"
