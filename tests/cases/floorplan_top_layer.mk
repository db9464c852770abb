# ============================================================================
# floorplan_top_layer.mk : top settings routing signals up to M8
# ============================================================================

export MAX_ROUTING_LAYER = M8
