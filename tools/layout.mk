# Place and route with laypnr, for the layout stages of flow/layout.mk
LAYOUT_TOOL := laypnr -exit
