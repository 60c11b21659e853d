# A macro by its place in the hierarchy, however synthesis joined the names
proc find_macro {path} {
  set pattern "^[join [concat $path u_macro] {[./\\\\]+}]$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match [join $path .]"
  }
  return [lindex $found 0]
}
