# LIBRARIES
# One corner a session, the first library of each group as sign-off reads it.
set tag [string toupper $scene]
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]]
    if {![llength $found]} { error "no $group ${vt}VT library at corner $tag" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib
