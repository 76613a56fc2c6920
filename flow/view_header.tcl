proc view_provenance {} {
  return "$::env(DESIGN_TOP) from 6_final.odb, commit $::env(VIEW_COMMIT), run $::env(RUN_NAME)"
}

# A comment line goes in after the first SKIP lines. The rest is copied in
# chunks, since a SPEF runs to hundreds of megabytes.
proc add_view_header {path marker {skip 0}} {
  set source [open $path rb]
  set copy [open $path.new wb]
  for {set line 0} {$line < $skip} {incr line} {
    puts $copy [gets $source]
  }
  puts $copy "$marker [view_provenance]"
  fcopy $source $copy
  close $source
  close $copy
  file rename -force $path.new $path
}
