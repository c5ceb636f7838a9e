include = "signoff/lacewing.toml"
name = "lacewing-fast-power"

# FAST CORNER POWER
# Information only: power and drop of the busy stretch at the fast corner.
[power]
corner = "fast_1p32V_m40C"
