# LAST_SYMBOL faults for signoff/gannet_cfr.toml, release 1.1
#
# The patches apply with patch -p1 at the project root to build/last_symbol/src/rtl/cfr_engine.sv as make eco-src
# leaves it, so that copy must exist before the sign-off runs. Once the ECO is merged into rtl/, drop the
# build/last_symbol/src/ prefix from their paths. The run named in each entry was seen to fail with the fault
# planted and to pass without it. The bench run "+case=refill_gaps +gap=0" is now "+case=refill_gaps +gap=0 +race",
# so the entry of refill_before_drain changes as shown at the end.

# LAST_SYMBOL names the processed symbol before the last one
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_late.patch"
fails = "bench:run/case=config_live"

# VALID of LAST_SYMBOL never set
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_never_valid.patch"
fails = "bench:run/case=reset_core_a,reset=core,case2=reset_core_b"

# VALID of LAST_SYMBOL set by rst_n
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_valid_at_reset.patch"
fails = "bench:run/case=reset_core_a,reset=core,case2=reset_core_b"

# Table bits of LAST_SYMBOL swapped, so table 1 reads as table 2
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_table_swapped.patch"
fails = "bench:run/case=config_live"

# Table of LAST_SYMBOL taken from the schedule entry at the end of processing, which the host rewrote meanwhile
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_live_table.patch"
fails = "bench:run/case=refill_gaps,gap=0,race"

# A symbol released unprocessed still updates LAST_SYMBOL
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_bypass_updates.patch"
fails = "bench:run/case=bypass"

# LAST_SYMBOL updated at the start of processing, ahead of the figures
[[fault]]
patch = "eco/last_symbol/faults/last_symbol_at_start.patch"
fails = "bench:run/case=refill_gaps,gap=0,race"

# Renamed run of the existing entry
# R15: refill write taking a buffer macro before the drain read
[[fault]]
patch = "tests/faults/refill_before_drain.patch"
fails = "bench:run/case=refill_gaps,gap=0,race"
