# Prints, in um: slice x, y, pitch, width and height; die width and height; the narrowed
# revision's strip; the core's right and top edges.

function up(value, grid) {
  return grid * int(value / grid + 0.999999)
}

function down(value, grid) {
  return grid * int(value / grid + 0.000001)
}

BEGIN {
  split(size, dims, " ")
  width = dims[1]
  height = dims[2]
  if (width <= 0 || height <= 0) exit 1

  x = up(west, 0.048)
  y = up(south, 0.27)
  pitch = up(width + channel, 0.048)
  die_width = up(x + 7 * pitch + width + east, 0.048)
  die_height = up(y + height + north, 0.27)
  strip = up(0.05 * die_height, 0.27)
  core_right = margin + down(die_width - 2 * margin, 0.054)
  core_top = die_height - strip - margin
  printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f\n", x, y, pitch, width, height,
    die_width, die_height, strip, core_right, core_top
}
