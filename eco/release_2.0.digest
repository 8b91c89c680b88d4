# routed layout of release 2.0: build/1g1/final.def and final.gds as commit 5ea4d5c's flow builds them
# (the grade's flow, constraints, RTL patches and configuration are unchanged since); the GDS digest leaves out its time stamps
def 8ec18f6694bc863488ed7182c4a1d63bb0f465970d0e16c7330d342a3bfeda95
gds-without-time-stamps 711acbc8bd3ab6957e5c53c8bd6b90bde3a76a34b30b0bfb68d6012f98084eb4
