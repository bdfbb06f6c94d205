# Chip outline with a core of 1800 um square, too small for the cells and SRAMs
export DIE_AREA = 0 0 2520.00 2520.00
export CORE_AREA = 361.44 362.88 2161.44 2162.88
