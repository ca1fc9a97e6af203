// Types shared by the pixel processor and its submodules.
package pixel_pkg;

  // SIZING
  localparam int SLOTS = 8;              // span-buffer slots of one 64-byte block each
  localparam int SLOT_BITS = 3;

  // CHUNKS
  // A chunk is the part of one drawing write that falls in one 64-byte block.
  typedef enum logic [2:0] {
    CHUNK_FILL,                          // the drawing color
    CHUNK_RLE,                           // runs from the RLE stream
    CHUNK_COPY,                          // source pixels
    CHUNK_BLEND,                         // source pixels blended into the destination
    CHUNK_LINE,                          // line pixels, read-modify-write
    CHUNK_EDGE                           // polygon edge pixels, read-modify-write
  } chunk_kind_t;

  typedef struct packed {
    chunk_kind_t kind;
    logic [1:0]  start;                  // first pixel within the first beat
    logic [5:0]  count;                  // pixels, or blended pixels of line and edge chunks
    logic [2:0]  beats;                  // beats minus one
    logic [2:0]  first;                  // first beat within the block
    logic [1:0]  skip;                   // source pixels ahead of the first one used
    logic [3:0]  source_beats;
    logic [4:0]  position0;              // edge pixels, counted from the first beat
    logic [7:0]  coverage0;
    logic [4:0]  position1;
    logic [7:0]  coverage1;
  } chunk_t;

  // READ TAGS
  typedef enum logic [1:0] {
    TAG_DEST,                            // destination words into a span-buffer slot
    TAG_SOURCE,                          // source words of a copy
    TAG_STREAM                           // RLE stream words
  } tag_kind_t;

  typedef struct packed {
    tag_kind_t  kind;
    logic [2:0] beats;                   // beats minus one
  } read_tag_t;

endpackage
