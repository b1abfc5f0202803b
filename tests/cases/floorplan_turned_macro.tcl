# Bad floorplan: a ring macro turned away from its channel

# Unmirror the lower macro of the first pair, so that its pins face the south
# edge instead of the channel. check_floorplan must fail on this database.
set turned [lindex [lindex [ring_pairs] 0] 0]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM
