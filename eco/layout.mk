# ECO LAYOUT
