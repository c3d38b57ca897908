# =============================================================================
# fill.tcl  -  metal fill rules without the chip's layer
# =============================================================================

# TopMetal2 belongs to the chip, so the block is filled by a run-time copy of
# the kit's rules that leaves it out.
set rules $::env(RESULTS_DIR)/fill_rules.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal2"]
json.dump(rules, open(sys.argv[2], "w"), indent=4)
} $::env(FILL_CONFIG) $rules
set ::env(FILL_CONFIG) $rules
