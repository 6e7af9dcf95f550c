[tasks]
stages_6 stages
stages_7 stages
stages_8 stages
moved_6 moved
moved_7 moved
moved_8 moved
order_6 order
order_7 order
order_8 order
unique_6 unique
unique_7 unique
unique_8 unique
state_6 state
state_7 state
state_8 state

[options]
mode prove
unique: depth 2
~unique: depth 3

[engines]
order: abc --keep-going pdr
moved: smtbmc z3
stages: smtbmc z3
unique: smtbmc z3
state: smtbmc z3

[script]
stages_6: read_slang -G NUM_SETS=6 -D CHECK_STAGES crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
stages_7: read_slang -G NUM_SETS=7 -D CHECK_STAGES crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
stages_8: read_slang -G NUM_SETS=8 -D CHECK_STAGES crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
moved_6: read_slang -G NUM_SETS=6 -D ASSUME_STAGES -D CHECK_MOVED crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
moved_7: read_slang -G NUM_SETS=7 -D ASSUME_STAGES -D CHECK_MOVED crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
moved_8: read_slang -G NUM_SETS=8 -D ASSUME_STAGES -D CHECK_MOVED crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
order_6: read_slang -G NUM_SETS=6 -D ASSUME_STAGES -D CHECK_ORDER crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
order_7: read_slang -G NUM_SETS=7 -D ASSUME_STAGES -D CHECK_ORDER crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
order_8: read_slang -G NUM_SETS=8 -D ASSUME_STAGES -D CHECK_ORDER crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
unique_6: read_slang -G NUM_SETS=6 -D CHECK_UNIQUE crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
unique_7: read_slang -G NUM_SETS=7 -D CHECK_UNIQUE crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
unique_8: read_slang -G NUM_SETS=8 -D CHECK_UNIQUE crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
state_6: read_slang -G NUM_SETS=6 -D ASSUME_STAGES -D ASSUME_MOVED -D ASSUME_ORDER -D ASSUME_UNIQUE -D CHECK_STATE crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
state_7: read_slang -G NUM_SETS=7 -D ASSUME_STAGES -D ASSUME_MOVED -D ASSUME_ORDER -D ASSUME_UNIQUE -D CHECK_STATE crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
state_8: read_slang -G NUM_SETS=8 -D ASSUME_STAGES -D ASSUME_MOVED -D ASSUME_ORDER -D ASSUME_UNIQUE -D CHECK_STATE crm_set_choice.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
prep -top crm_set_choice_eco_miter

[files]
build/eco/src/rtl/crm_set_choice.sv
eco/proof/crm_eco_cells.sv
eco/proof/crm_set_choice_eco_direct.sv
eco/proof/crm_set_choice_eco_miter.sv
