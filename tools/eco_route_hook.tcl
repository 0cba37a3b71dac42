# the changed cells and nets routed globally by the layout tool, congestion allowed; its answer holds the overflow
# and the timing on the new routes
set ::eco_follow [follow_edits]
puts "follow_edits: $::eco_follow"
