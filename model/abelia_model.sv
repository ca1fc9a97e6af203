// Reference model of the Abelia-GDC display-list commands and layer composition.
package abelia_model;

  import abelia_pkg::*;

  // IDENTIFIER AND PANEL LEVELS
  localparam logic [31:0] MODEL_ID = 32'h4744_0003;
  localparam logic [7:0] MODEL_PANEL_CTRL = 8'h28;      // bit 0 hsync high, 1 vsync high, 2 de low

  // Pins {lcd_de, lcd_vsync, lcd_hsync} for the given asserted states under a PANEL_CTRL setting. A set
  // bit inverts its output, idle level as well as active level.
  function automatic logic [2:0] panel_pins(logic [2:0] levels, bit hsync_on, bit vsync_on, bit de_on);
    return {de_on ^ levels[2], !vsync_on ^ levels[1], !hsync_on ^ levels[0]};
  endfunction

  // Asserted states {de, vsync, hsync} that pins {lcd_de, lcd_vsync, lcd_hsync} show under a setting
  function automatic logic [2:0] panel_states(logic [2:0] levels, logic [2:0] pins);
    return panel_pins(levels, pins[0], pins[1], pins[2]);
  endfunction

  // COLOR ARITHMETIC

  function automatic int div255(int t);
    int u;
    u = t + 128;
    return (u + (u >> 8)) >> 8;
  endfunction

  function automatic int mix(int s, int d, int a);
    return div255(s * a + d * (255 - a));
  endfunction

  function automatic logic [23:0] mix_rgb(logic [23:0] s, logic [23:0] d, int a);
    logic [23:0] result;
    result[23:16] = 8'(mix(int'(s[23:16]), int'(d[23:16]), a));
    result[15:8] = 8'(mix(int'(s[15:8]), int'(d[15:8]), a));
    result[7:0] = 8'(mix(int'(s[7:0]), int'(d[7:0]), a));
    return result;
  endfunction

  function automatic logic [23:0] expand_rgb565(logic [15:0] pixel);
    return {pixel[15:11], pixel[15:13], pixel[10:5], pixel[10:9], pixel[4:0], pixel[4:2]};
  endfunction

  function automatic logic [23:0] expand_argb4444(logic [15:0] pixel);
    return {pixel[11:8], pixel[11:8], pixel[7:4], pixel[7:4], pixel[3:0], pixel[3:0]};
  endfunction

  function automatic int alpha_argb4444(logic [15:0] pixel);
    return int'({pixel[15:12], pixel[15:12]});
  endfunction

  function automatic logic [15:0] pack_rgb565(logic [23:0] color);
    return {color[23:19], color[15:10], color[7:3]};
  endfunction

  function automatic logic [7:0] clamp(int value);
    if (value < 0)
      return 8'd0;
    if (value > 255)
      return 8'd255;
    return 8'(value);
  endfunction

  // BT.601 with C = Y - 16, D = U - 128 and E = V - 128
  function automatic logic [23:0] yuv_to_rgb(logic [7:0] luma, logic [7:0] blue_difference, logic [7:0] red_difference);
    int c;
    int d;
    int e;
    c = int'(luma) - 16;
    d = int'(blue_difference) - 128;
    e = int'(red_difference) - 128;
    return {clamp((298 * c + 409 * e + 128) >>> 8),
            clamp((298 * c - 100 * d - 208 * e + 128) >>> 8),
            clamp((298 * c + 516 * d + 128) >>> 8)};
  endfunction

  class gdc_model;

    // MEMORY IMAGE
    logic [31:0] memory [bit [29:0]];   // SDRAM words by word address

    // DRAWING STATE
    logic [31:0] target_base;
    logic [15:0] target_stride;
    logic [7:0]  color_alpha;
    logic [15:0] color;
    logic [31:0] pending [$];           // words of a command still waiting for the rest of it

    function new();
      reset_state();
    endfunction

    function void reset_state();
      target_base = '0;
      target_stride = '0;
      color_alpha = '0;
      color = '0;
      pending.delete();
    endfunction

    // STATUS AFTER A RESET OF ONE DOMAIN
    // What a STATUS read returns when its header comes in the first ring cycle after the reset ends,
    // so that its third word is taken at the third ring edge after the release, with a mask of the
    // bits that the reset decides. After a core reset core is idle and the pending bit is clear.
    // After a pix reset the panel is on line 0 in the vertical blank, and shows standby until the
    // fourth edge after the release.
    function void status_after_reset(bit core, output logic [31:0] status, output logic [31:0] mask);
      status = '0;
      mask = '0;
      if (core) begin
        mask[0] = 1'b1;
      end
      else begin
        status[1] = 1'b1;
        status[2] = 1'b1;
        mask[2:1] = 2'b11;
        mask[25:16] = '1;
      end
    endfunction

    // A read whose third word is taken in the first three ring edges after the reset asserts still
    // returns the snapshots sent before it: core's busy bit, or pix's line and vertical blank.
    function void status_as_reset_begins(bit core, bit busy, int line, bit vblank, output logic [31:0] status,
                                         output logic [31:0] mask);
      status = '0;
      mask = '0;
      if (core) begin
        status[0] = busy;
        mask[0] = 1'b1;
      end
      else begin
        status[1] = vblank;
        status[25:16] = line[9:0];
        mask[1] = 1'b1;
        mask[25:16] = '1;
      end
    endfunction

    // MEMORY ACCESS

    // Addresses are byte addresses, and bits 1:0 are ignored.
    function void write_word(logic [31:0] address, logic [31:0] data);
      memory[address[31:2]] = data;
    endfunction

    function logic [31:0] read_word(logic [31:0] address);
      if (memory.exists(address[31:2]))
        return memory[address[31:2]];
      return '0;
    endfunction

    function logic [15:0] read_pixel(logic [31:0] address);
      logic [31:0] word;
      word = read_word(address);
      return address[1] ? word[31:16] : word[15:0];
    endfunction

    function void write_pixel(logic [31:0] address, logic [15:0] value);
      logic [31:0] word;
      word = read_word(address);
      if (address[1])
        word[31:16] = value;
      else
        word[15:0] = value;
      write_word(address, word);
    endfunction

    function logic [31:0] surface_address(logic [31:0] base, logic [15:0] stride, int x, int y);
      return base + 32'(y) * 32'(stride) + 32'(2 * x);
    endfunction

    function logic [31:0] target_address(int x, int y);
      return surface_address(target_base, target_stride, x, y);
    endfunction

    // PIXEL WRITES

    function void fill_pixel(int x, int y);
      write_pixel(target_address(x, y), color);
    endfunction

    function void blend_pixel(int x, int y, int coverage);
      logic [31:0] address;
      logic [15:0] old_pixel;
      int alpha;
      if (coverage == 0)
        return;
      address = target_address(x, y);
      old_pixel = read_pixel(address);
      alpha = div255(coverage * int'(color_alpha));
      write_pixel(address, pack_rgb565(mix_rgb(expand_rgb565(color), expand_rgb565(old_pixel), alpha)));
    endfunction

    // DISPLAY LIST

    function int command_length(logic [31:0] header);
      case (header[31:24])
        CMD_TARGET: return 2;
        CMD_RECT:   return 3;
        CMD_LINE:   return 3;
        CMD_POLY:   return 1 + int'(header[3:0]);
        CMD_RLE:    return 4;
        CMD_COPY:   return 5;
        CMD_BLEND:  return 5;
        default:    return 1;
      endcase
    endfunction

    // A command cut off at the end of the words is kept and completed by the next call, as the
    // hardware waits for words beyond the tail.
    function void run_list(logic [31:0] words[$]);
      logic [31:0] command [$];
      int length;
      foreach (words[i])
        pending.push_back(words[i]);

      while (pending.size() > 0) begin
        length = command_length(pending[0]);
        if (pending.size() < length)
          break;
        command.delete();
        repeat (length)
          command.push_back(pending.pop_front());
        execute(command);
      end
    endfunction

    function void execute(logic [31:0] command[$]);
      logic [31:0] header;
      header = command[0];
      case (header[31:24])
        CMD_TARGET: begin
          target_stride = header[15:0];
          target_base = command[1];
        end
        CMD_COLOR: begin
          color_alpha = header[23:16];
          color = header[15:0];
        end
        CMD_RECT:  draw_rectangle(command[1], command[2]);
        CMD_LINE:  draw_line(command[1], command[2]);
        CMD_POLY:  draw_polygon(command);
        CMD_RLE:   draw_run_lengths(command[1], command[2], command[3]);
        CMD_COPY:  copy_block(command, 1'b0);
        CMD_BLEND: copy_block(command, 1'b1);
        default: ;
      endcase
    endfunction

    // RECT

    function void draw_rectangle(logic [31:0] origin, logic [31:0] size);
      for (int j = 0; j < int'(size[31:16]); j++)
        for (int i = 0; i < int'(size[15:0]); i++)
          fill_pixel(int'(origin[15:0]) + i, int'(origin[31:16]) + j);
    endfunction

    // LINE

    function void draw_line(logic [31:0] start, logic [31:0] stop);
      int x0;
      int y0;
      int x1;
      int y1;
      bit x_major;
      int major0;
      int minor0;
      int major1;
      int minor1;
      int swap;
      int n;
      int m;
      int g;
      int position;
      int p;
      int f;
      x0 = int'(start[15:0]);
      y0 = int'(start[31:16]);
      x1 = int'(stop[15:0]);
      y1 = int'(stop[31:16]);

      x_major = magnitude(x1 - x0) >= magnitude(y1 - y0);
      major0 = x_major ? x0 : y0;
      minor0 = x_major ? y0 : x0;
      major1 = x_major ? x1 : y1;
      minor1 = x_major ? y1 : x1;
      if (major1 < major0) begin
        swap = major0;
        major0 = major1;
        major1 = swap;
        swap = minor0;
        minor0 = minor1;
        minor1 = swap;
      end

      n = major1 - major0;
      m = minor1 - minor0;
      g = (n == 0) ? 0 : (m <<< 16) / n;

      for (int i = 0; i <= n; i++) begin
        position = (minor0 <<< 16) + i * g;
        p = position >>> 16;
        f = (position >>> 8) & 255;
        if (x_major) begin
          blend_pixel(major0 + i, p, 255 - f);
          blend_pixel(major0 + i, p + 1, f);
        end else begin
          blend_pixel(p, major0 + i, 255 - f);
          blend_pixel(p + 1, major0 + i, f);
        end
      end
    endfunction

    function int magnitude(int value);
      return (value < 0) ? -value : value;
    endfunction

    // POLY

    function void draw_polygon(logic [31:0] command[$]);
      int count;
      int vertex_x [8];
      int vertex_y [8];
      int top;
      int bottom;
      int a;
      int b;
      int xt;
      int yt;
      int xu;
      int yu;
      int step;
      int dx;
      int dy;
      int slope;
      longint position;
      longint xl;
      longint xr;
      bit crossed;
      count = int'(command[0][3:0]);
      if (count < 3 || count > 8)
        return;

      for (int k = 0; k < count; k++) begin
        vertex_x[k] = int'(command[1 + k][15:0]);
        vertex_y[k] = int'(command[1 + k][31:16]);
      end
      top = vertex_y[0];
      bottom = vertex_y[0];
      for (int k = 1; k < count; k++) begin
        if (vertex_y[k] < top)
          top = vertex_y[k];
        if (vertex_y[k] > bottom)
          bottom = vertex_y[k];
      end

      for (int y = top; y < bottom; y++) begin
        crossed = 1'b0;
        xl = 0;
        xr = 0;
        for (int k = 0; k < count; k++) begin
          a = k;
          b = (k + 1) % count;
          if (vertex_y[a] == vertex_y[b])
            continue;
          if (vertex_y[a] < vertex_y[b]) begin
            xt = vertex_x[a];
            yt = vertex_y[a];
            xu = vertex_x[b];
            yu = vertex_y[b];
          end else begin
            xt = vertex_x[b];
            yt = vertex_y[b];
            xu = vertex_x[a];
            yu = vertex_y[a];
          end
          if (y < yt || y >= yu)
            continue;
          step = y - yt;
          dx = xu - xt;
          dy = yu - yt;
          slope = (dx <<< 16) / dy;
          position = longint'((xt <<< 16) + step * slope);
          if (!crossed || position < xl)
            xl = position;
          if (!crossed || position > xr)
            xr = position;
          crossed = 1'b1;
        end
        if (crossed)
          fill_row(y, xl, xr);
      end
    endfunction

    function void fill_row(int y, longint xl, longint xr);
      int xs;
      int xe;
      xs = int'((xl + 64'hFFFF) >>> 16);
      xe = int'(xr >>> 16);
      for (int x = xs; x < xe; x++)
        fill_pixel(x, y);

      if ((xl & 64'hFFFF) != 0 && xs - 1 < xe)
        blend_pixel(xs - 1, y, int'(((longint'(xs) <<< 16) - xl) >>> 8));
      if ((xr & 64'hFFFF) != 0 && xs - 1 < xe)
        blend_pixel(xe, y, int'((xr & 64'hFFFF) >>> 8));
      if (xs - 1 == xe)
        blend_pixel(xe, y, int'((xr - xl) >>> 8));
    endfunction

    // RLE

    function void draw_run_lengths(logic [31:0] origin, logic [31:0] size, logic [31:0] source);
      int width;
      int height;
      int filled;
      int run;
      logic [31:0] word;
      logic [31:0] address;
      width = int'(size[15:0]);
      height = int'(size[31:16]);
      filled = 0;
      address = source;

      while (filled < width * height) begin
        word = read_word(address);
        address = address + 32'd4;
        run = int'(word[27:16]) + 1;
        for (int i = 0; i < run && filled < width * height; i++) begin
          write_pixel(target_address(int'(origin[15:0]) + filled % width, int'(origin[31:16]) + filled / width), word[15:0]);
          filled++;
        end
      end
    endfunction

    // COPY AND BLEND

    function void copy_block(logic [31:0] command[$], bit blended);
      logic [15:0] source_stride;
      logic [31:0] source_base;
      int global_alpha;
      int sx;
      int sy;
      int dx;
      int dy;
      int width;
      int height;
      logic [15:0] source_pixel;
      logic [15:0] old_pixel;
      logic [31:0] address;
      int alpha;
      global_alpha = int'(command[0][23:16]);
      source_stride = command[0][15:0];
      source_base = command[1];
      sx = int'(command[2][15:0]);
      sy = int'(command[2][31:16]);
      dx = int'(command[3][15:0]);
      dy = int'(command[3][31:16]);
      width = int'(command[4][15:0]);
      height = int'(command[4][31:16]);

      for (int j = 0; j < height; j++) begin
        for (int i = 0; i < width; i++) begin
          source_pixel = read_pixel(surface_address(source_base, source_stride, sx + i, sy + j));
          address = target_address(dx + i, dy + j);
          if (blended) begin
            old_pixel = read_pixel(address);
            alpha = div255(alpha_argb4444(source_pixel) * global_alpha);
            write_pixel(address, pack_rgb565(mix_rgb(expand_argb4444(source_pixel), expand_rgb565(old_pixel), alpha)));
          end else begin
            write_pixel(address, source_pixel);
          end
        end
      end
    endfunction

    // COMPOSITION

    function logic [23:0] compose_pixel(layer_settings_t layers[4], int line, int x);
      logic [23:0] result;
      logic [31:0] address;
      logic [31:0] word;
      logic [15:0] pixel;
      logic [23:0] layer_color;
      int pixel_alpha;
      result = '0;

      for (int n = 0; n < 4; n++) begin
        if (!layers[n].enable)
          continue;
        address = surface_address(layers[n].base, layers[n].stride, x, line);
        word = read_word(address);
        pixel = address[1] ? word[31:16] : word[15:0];

        if (n == 0 && layers[n].format == FORMAT_YUV422) begin
          layer_color = yuv_to_rgb(x[0] ? word[23:16] : word[7:0], word[15:8], word[31:24]);
          pixel_alpha = 255;
        end else if (layers[n].format == FORMAT_ARGB4444) begin
          layer_color = expand_argb4444(pixel);
          pixel_alpha = alpha_argb4444(pixel);
        end else begin
          layer_color = expand_rgb565(pixel);
          pixel_alpha = 255;
        end

        result = mix_rgb(layer_color, result, div255(pixel_alpha * int'(layers[n].alpha)));
      end
      return result;
    endfunction

  endclass

endpackage
