# Layout tool settings

# Leave crosstalk cures out of repair
# Without this, repair at global route buffered some 13,000 nets of the array
# that run over or into the nodes, which no limit asks for, and the spine
# overflowed. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# Let repair spend area on the spine's late paths
# The spine is less than half full, and the repair's default price of area
# stopped it with the gain engine's paths still short.
set_opt_config -area_per_period 20 -close_reachable 1
