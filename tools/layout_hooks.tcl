# laypnr's own options and steps, called by name from the layout scripts in flow/

# The tree builder spends skew on timing unless -max_skew bounds it.
proc hook::clock_tree_options {} {
  return [list -max_skew $::clock_skew_aim]
}
