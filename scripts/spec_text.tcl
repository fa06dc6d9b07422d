# text of a document, and numbers read from it
# Each script that sources this defines its own stop.
proc read_text {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc spec_number {pattern what} {
  if {![regexp -- $pattern $::spec -> value]} {
    stop "the specification gives no $what"
  }
  return [string map {, {}} $value]
}
