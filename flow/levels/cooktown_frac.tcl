# floorplan
# core width and height in um, frozen at RTL freeze from run 003
set frozen_core {192.402 137.70}

# macros
set queue_west_share 0.17
