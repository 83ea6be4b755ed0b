# opa_tile, low-power revision: LVT scan flops for repair behind the tree
unset_dont_use $layout_free_flops
