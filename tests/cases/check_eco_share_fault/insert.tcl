# Wrong input for check_eco_share: the start database with an oversized
# change inserted as the weight ECO inserts its logic, left unrouted
read_db $::env(ECO_START_DB)
source flow/user_demod/eco_weight_insert.tcl
write_db $::env(ECO_FAULT_DB)
