# wires drawn for the late change's last route (flow/psc_cluster/clear_route.tcl), in database units, in the
# router's form: a segment {layer x1 y1 x2 y2}, a via {bottom layer x y via}, a patch {layer x y RECT dx1 dy1 dx2 dy2}
# path_x_fine[87]: every route of the timing round and of this stage took u_tile2's pin path_x_fine[23] at its
# covered end (x 261.9 um), under the tile's M4 to M6 obstructions, whatever was blocked at the top. The wire comes
# up on M5 in the strip that the tile's abstract leaves free along its east edge and takes the pin's open end, as the
# base's route does; its part from the driver to M6 is the router's.
set psc_drawn_wires {
  {path_x_fine\[87\]} {
    {M4 260325 305916 261708 305916}
    {M3 260325 305829 260325 305916}
    {M5 261708 305916 261708 306192}
    {M6 261708 306192 262812 306192}
    {M5 262812 306192 262812 381996}
    {M4 261708 305916 VIA45}
    {M3 260325 305916 VIA34}
    {M1 260325 305829 VIA12}
    {M2 260325 305829 VIA23}
    {M5 261708 306192 VIA56}
    {M5 262812 306192 VIA56}
    {M4 262812 381996 VIA45}
    {M2 260325 305829 RECT -23 -9 0 9}
  }
}
