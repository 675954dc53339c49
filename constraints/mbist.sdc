# Jorunna-QPS memory BIST mode

# Time as in the functional mode
# A register write starts the BIST, so no pin selects it and no case analysis can tell the two modes
# apart. Both time every path, the BIST bus and the memory collars included, and this mode reports
# them on their own.
source [file join [file dirname [info script]] func.sdc]
