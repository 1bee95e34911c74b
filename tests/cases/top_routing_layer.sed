# The top's signals allowed up to M8, a supply layer
s/^set env(MAX_ROUTING_LAYER) "M7"$/set env(MAX_ROUTING_LAYER) "M8"/
