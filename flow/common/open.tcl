set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# kit views
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
}

# The standard-cell site of the kit's libraries, found by its class.
proc core_site {} {
  set site ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
      if {[$candidate getClass] eq "CORE"} {
        set site $candidate
      }
    }
  }
  if {$site eq ""} {
    error "no standard-cell site in the libraries"
  }
  return $site
}
