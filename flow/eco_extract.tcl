# Extraction for the post-route ECO, in a session of its own
#
# OpenRCX rewrites each net's routed wire in its own order while it extracts: on run 015's
# routed database 3,469 nets read with slanted steps afterwards, and none before. The
# detailed router then stops on them (DRT-1010, "unsupported non-orthogonal wire"). The ECO
# stage therefore never extracts its own database: it writes it, this session extracts the
# copy, and the stage reads the SPEF back.
#
# ECO_ODB names the database; the SPEFs go to ECO_SPEF_slow.spef and ECO_SPEF_fast.spef.

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(ECO_ODB)

# Cut resistances as in the sign-off extraction, because the technology LEF's values are
# up to ten times lower on via3 and via4. The slow corner takes the kit's max RC rules and
# the fast corner its min RC rules.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(ECO_SPEF)_$corner.spef
}
