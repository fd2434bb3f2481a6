# abstract of the routed block, each layer that it uses blocked over the whole die; abstract.py
# then cuts the blockages back around the pins
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
