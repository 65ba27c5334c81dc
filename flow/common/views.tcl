# LIBERTY LABEL
# The timing model leaves the library comment empty. It is filled with the
# corner, its voltage and temperature and the database and parasitics that
# the view was written from, named by their SHA-256, so that a view can be
# traced to its run without the build folder.
proc label_liberty {path corner} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {nom_voltage : ([0-9.]+)} $text -> voltage] ||
      ![regexp {nom_temperature : (-?[0-9.]+)} $text -> temperature]} {
    error "views: no nominal voltage or temperature in $path"
  }

  set database [string range [lindex [exec sha256sum $::env(PREVIOUS_DB)] 0] 0 15]
  set parasitics [string range [lindex [exec sha256sum $::env(SPEF)] 0] 0 15]
  set label [format "corner %s at %g V and %g C, written from %s (sha256 %s) and %s (sha256 %s)" \
    $corner $voltage $temperature [file tail $::env(PREVIOUS_DB)] $database [file tail $::env(SPEF)] $parasitics]
  if {![regsub {comment : "[^"]*";} $text "comment : \"$label\";" text]} {
    error "views: no library comment in $path"
  }

  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "views: $path labelled $label"
}
