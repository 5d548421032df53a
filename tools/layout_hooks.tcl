# Place-and-route settings that only laypnr takes. The stage scripts in flow/ source this file and use the
# names it sets, so that they keep to OpenROAD's commands.

# The tree builder spends skew on timing unless a limit bounds it
set tree_skew_limit {-max_skew 20}

# GDS of a level: its database with the layouts of its cells and blocks, memories without a layout allowed
proc write_level_gds {layouts out} {
  write_gds -tech $::env(LAYER_TECH) -cells $layouts -allow_empty {fakeram.*} $out
}
