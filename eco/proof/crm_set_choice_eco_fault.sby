[tasks]
stale_set
kept_history
strict_compare

[options]
mode prove
depth 6

[engines]
smtbmc z3

[script]
stale_set: read_slang -G NUM_SETS=6 -D ASSUME_STAGES -D ASSUME_MOVED -D ASSUME_ORDER -D ASSUME_UNIQUE -D CHECK_STATE stale_set.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
kept_history: read_slang -G NUM_SETS=6 -D ASSUME_STAGES -D ASSUME_MOVED -D ASSUME_ORDER -D ASSUME_UNIQUE -D CHECK_STATE kept_history.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
strict_compare: read_slang -G NUM_SETS=6 -D ASSUME_STAGES -D CHECK_MOVED strict_compare.sv crm_eco_cells.sv crm_set_choice_eco_direct.sv crm_set_choice_eco_miter.sv --top crm_set_choice_eco_miter
prep -top crm_set_choice_eco_miter

[files]
stale_set.sv build/eco/proof/fault/stale_set/rtl/crm_set_choice.sv
kept_history.sv build/eco/proof/fault/kept_history/rtl/crm_set_choice.sv
strict_compare.sv build/eco/proof/fault/strict_compare/rtl/crm_set_choice.sv
eco/proof/crm_eco_cells.sv
eco/proof/crm_set_choice_eco_direct.sv
eco/proof/crm_set_choice_eco_miter.sv
