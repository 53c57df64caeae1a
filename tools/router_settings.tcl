# Settings of laypnr that OpenROAD's commands don't name, as procedures that
# the layout scripts call by the project's own names

# Whether placement and repair may give the slack beyond their targets back
# for area and power (1) or keep it (0); laypnr stores the setting in the
# database for the later stages
proc router_spend_slack {enabled} {
  set_opt_config -spend_slack $enabled
}

# Options that seed global placement's random choices, so that a trial can
# be repeated at other seeds (laypnr's default seed is 1)
proc router_place_seed_options {seed} {
  list -random_seed $seed
}
