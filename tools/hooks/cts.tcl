# Limits of the tree builder, where the level sets them: without a skew limit
# it spends skew on timing, and the slew target keeps the register clock pins
# under sign-off's limit.
if {[info exists ::env(CTS_MAX_SKEW)] && $::env(CTS_MAX_SKEW) ne ""} { lappend ::cts_options -max_skew $::env(CTS_MAX_SKEW) }
if {[info exists ::env(CTS_MAX_SLEW)] && $::env(CTS_MAX_SLEW) ne ""} { lappend ::cts_options -max_slew $::env(CTS_MAX_SLEW) }
