# ============================================================================
# settings_c0.tcl  Layout settings of the C0 rectangle
# ============================================================================
# C0 keeps A0's constraints, flow bound on the hop loop, grid pitches, scan
# and repair. The outline, the macro arrangement and the pins change.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# One band of macros across the top, logic in the strip below. The width is
# the band's: staging stack, its channel, the link row, the head-cache data
# columns and the tag and free-ID pair. The height sets the strip.
set outline          rectangle
set pin_file         flow/hoiho_ctw_c0_pins.csv
set core_width       331.020
set core_height      212.220
set notch_width      0.0
set notch_height     0.0

# Channel widths between facing macros, edge to edge
set stage_channel    8.0
set link_channel     12.0
set head_channel     12.0
set corner_channel   8.0

# Pin spans along each edge, in um from the lower or left end. The
# compositor's pins stand on the right edge below the tag and free-ID pair.
set pin_span(axi_write)  {4.0 176.0}
set pin_span(clock)      {180.0 192.0}
set pin_span(axi_read)   {196.0 327.0}
set pin_span(decoder)    {4.0 38.0}
set pin_span(response)   {4.0 104.0}
set pin_span(request)    {106.0 122.0}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M5 mesh starts 2 um in, so that its last line also stands clear of the
# compositor's M4 pins on the right edge.
set mesh(M5)         {width 0.12  spacing 0.072 pitch 5.4  offset 2.000}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Every channel between facing macros gets its own column of clusters.
set spare_channels   all
