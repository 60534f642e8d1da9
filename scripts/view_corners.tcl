# CORNERS OF THE HAND-OFF VIEWS
# The three corners that the sign-off judges, by the names the views carry,
# with the cell libraries' corner tags. The macros have a typical view only,
# which every corner reads. Needs vt_tags and macro_masters from the flow's
# settings.
set view_corners {slow SS typical TT fast FF}
set view_liberty_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Words: platform folder, corner name. The Liberty files of the corner.
proc view_liberty_files {platform corner} {
  if {![dict exists $::view_corners $corner]} {
    error "no corner $corner among [dict keys $::view_corners]"
  }
  set tag [dict get $::view_corners $corner]
  set files {}
  foreach vt $::vt_tags {
    set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
    foreach {group stamp} $::view_liberty_groups {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_$stamp.lib
      if {[file exists $file.gz]} {
        append file .gz
      }
      if {![file exists $file]} {
        error "no Liberty file $file"
      }
      lappend files $file
    }
  }
  foreach master $::macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}
