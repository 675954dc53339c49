# Jorunna-QPS memory BIST mode

# Hold the BIST select
# The register block starts a March by setting bist_en in u_mbist, which switches every macro
# wrapper to the BIST's address, data and enables. It stays set for the whole March, so this mode
# holds it at 1 and times the BIST's own paths into the macros and not the functional ones. The
# functional mode leaves it free, because a hold at 0 there too would leave its own switching
# untimed in every mode.
set bist_select_value 1

# Time as in the functional mode
source [file join [file dirname [info script]] func.sdc]
