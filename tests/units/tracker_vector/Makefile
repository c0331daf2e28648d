UNIT := tracker_vector
GENERATOR := vectors.py
CASE := tests/cases/tracker_vector
CASE_FILES := vectors.hex

# bit 0 of y read inverted at the register output, by the steps and the compare
MUTANT := 18
MUTANT_RTL := rtl/tracker_vector.sv
MUTANT_LINE := ^MISMATCH vector [0-9]* 

include ../unit.mk
