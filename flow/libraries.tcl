set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM
set flavours {L R SL}
set macro_masters {fakeram_256x64 fakeregfile_64x64}

# known mismatches between the corners' tables, and the macro views read once per corner
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# corners
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach flavour $flavours {
    foreach group [list AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
                        INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
                        OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
                        SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
                        SEQ_${flavour}VT_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $liberty/asap7sc7p5t_$group
    }
  }
  # the macros have one typical view, read at every corner
  foreach macro $macro_masters {
    read_liberty -corner $corner $liberty/$macro.lib
  }
}

# hardened blocks from their own runs, from the folder of views that FLOW_BLOCK_VIEWS names
set blocks [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : {}}]
set block_views [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : "views"}]
foreach name $blocks {
  set views $::env(FLOW_BUILD)/$name/$block_views
  read_lef $views/$name.lef
  foreach corner $corners {
    read_liberty -corner $corner $views/${name}_[string toupper $corner].lib
  }
}
