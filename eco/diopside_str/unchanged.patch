# no connection of the top changes: the top is built again on a changed partition's views and GDS (METAL_LANE)
