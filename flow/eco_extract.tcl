read_db $::env(ECO_EXTRACT_DB)

# The technology LEF has no via resistances, so the kit's values are set here.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(ECO_EXTRACT_SPEF)

# Names hold slashes, so the divider becomes |, as in sign-off's SPEF.
exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $::env(ECO_EXTRACT_SPEF)
