# floorplan
# core width and height in um, sized at 53% from the first synthesis until RTL freeze
set frozen_core {}

# macros
set queue_west_share 0.17
