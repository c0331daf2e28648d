UNIT := psync
GENERATOR := stimulus.py
CASE := tests/cases/psync_unit
CASE_FILES := words.hex expected.hex config.hex

# Bit 0 of channel 4's corr_im reads as 0 at the register output. Only channel
# 4 may fail.
MUTANT := 2
MUTANT_RTL := rtl/psync.sv
MUTANT_LINE := ^MISMATCH update [0-9]* channel 4: 
MUTANT_ONLY := ^MISMATCH update [0-9]* channel 4: 

include ../unit.mk
