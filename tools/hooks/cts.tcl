# Limits of the tree builder: without a skew limit it spends skew on timing,
# and the slew target keeps the register clock pins under sign-off's limit.
lappend ::cts_options -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
