# lists that the patch stage wrote: the new cells, the swept ones and the nets whose pins changed
proc patch_list {name} {
  set file [open $::env(PATCH_LISTS)]
  set lists [read $file]
  close $file
  foreach line [split $lists \n] {
    if {[lindex $line 0] eq $name} {
      return [lindex $line 1]
    }
  }
  error "no list $name in $::env(PATCH_LISTS)"
}
