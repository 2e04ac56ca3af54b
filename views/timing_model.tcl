# settings.tcl sets its own corner, so the view's corner has another name
set view_corner $::env(VIEWS_CORNER)
set timing_corners [list $view_corner]
source flow/setup.tcl

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

set written $::env(VIEWS_OUT).written
write_timing_model -library_name nitre_ldpc_$view_corner -cell_name nitre_ldpc $written

# the program's own header line gives way to the view's origin
set handle [open $written]
set text [read $handle]
close $handle
if {![regsub {^/\* generated-by:[^\n]*\*/} $text "/* nitre_ldpc at $view_corner, $::env(VIEWS_DATABASE) database, written by make views (views/views.mk) */" text]} {
  error "timing_model: $written has no header line"
}
set handle [open $::env(VIEWS_OUT) w]
puts -nonewline $handle $text
close $handle
file delete $written
