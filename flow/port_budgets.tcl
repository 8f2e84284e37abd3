# Port budgets of rob on extracted parasitics
#
# The constraints give each port its budget against the clock arrival at the register nearest the
# mean arrival of its clock (at_mean_arrival), and that register is chosen when the constraints are
# read. The stages read them before any parasitics, so on Routing run 25 the shift mode's inputs
# took a register whose early arrival at FF was 229.4 ps, where sign-off, which reads the
# constraints on its own extraction, took one at 216.6 ps: the flow read hold on noc_desc_tag[4]
# as +11.5 ps and sign-off as -6.1 ps. Read again once the parasitics of the route are in, the
# constraints give that path -4.5 ps, and hold at FF in the shift mode -5.5 ps against sign-off's
# -6.1 ps.

proc read_port_budgets {} {
  read_sdc -mode func $::env(FUNC_SDC)
  set ::scan_en_free 1
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_scene func_slow
}
