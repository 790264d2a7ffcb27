# Clock tree skew limit

# The tree builder spends skew on timing unless a limit bounds it. At 10 ps each SRAM's
# driving flops stay close enough together to clock the SRAM 0 to 40 ps ahead of all of them.
if {[info exists ::env(CTS_ARGS)] && [lsearch -exact $::env(CTS_ARGS) -max_skew] < 0} {
  append ::env(CTS_ARGS) " -max_skew 10"
}
