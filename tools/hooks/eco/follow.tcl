# Places the cells that changed since the last call and routes the changed nets globally, fillers taken out where
# a cell needs room. The first call opens the incremental session.
set ::eco_follow [follow_edits]
puts "ECO follow: $::eco_follow"
