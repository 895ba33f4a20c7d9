# Extraction of a routed database with the rules and via resistances given

read_db $::env(EXTRACT_DB)
dict for {layer ohms} $::env(EXTRACT_CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
