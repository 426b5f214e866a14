# Unit top timing repair after placement

# Repair setup at SS on the worst 5% of the violating endpoints, which keeps
# the stage within the CI budget (the worst path is always repaired), then
# legalize the moved cells.
repair_timing -setup -repair_tns 5 -max_utilization 70
detailed_placement
