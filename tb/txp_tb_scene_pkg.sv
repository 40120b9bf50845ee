package txp_tb_scene_pkg;

  localparam int PAIRS = 960;
  localparam int PIXELS = 1920;
  localparam int GLYPHS = 16;
  localparam int GLYPH_ROWS = 12;
  localparam int GLYPH_WIDTH = 8;
  localparam int LOGO_ROWS = 16;
  localparam int LOGO_WIDTH = 48;

  typedef enum int {
    LAYER_TEXT,
    LAYER_LOGO,
    LAYER_NOISE,
    LAYER_TEXTURE
  } layer_kind_t;

  typedef struct {
    layer_kind_t kind;
    int left;
    int top;
    int width;
    int height;
    int speed;                            // pixels per source frame, positive to the right
    int start;
    int seed;
    int pitch;                            // lines from one text row to the next
    int text_luma;
    int text_cb;
    int text_cr;
    int fill_luma;
    int fill_cb;
    int fill_cr;
    int luma_drift;                       // luma added per source frame, to text and fill alike
    bit opaque;
  } layer_t;

  // HASH
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9E3779B1;
    h = h ^ (b * 32'h85EBCA77);
    h = (h << 7 | h >> 25) ^ (c * 32'hC2B2AE3D);
    h = (h << 11 | h >> 21) ^ (d * 32'h27D4EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int floor_div(int value, int divisor);
    int quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
      quotient--;
    return quotient;
  endfunction

  function automatic int clamp10(int value);
    return value < 0 ? 0 : value > 1023 ? 1023 : value;
  endfunction

  class txp_tb_scene;

    bit [7:0] font [GLYPHS * GLYPH_ROWS];
    bit [LOGO_WIDTH-1:0] logo [LOGO_ROWS];
    layer_t layers [$];

    int background_speed;
    int background_seed;
    bit background_noise;
    int interp_noise;

    function new();
      foreach (font[i])
        font[i] = '0;
      foreach (logo[i])
        logo[i] = '0;
      background_speed = 5;
      background_seed = 1;
      background_noise = 0;
      interp_noise = 24;
    endfunction

    function void clear();
      layers.delete();
    endfunction

    function void add(layer_t layer);
      layers.push_back(layer);
    endfunction

    // Text band with an opaque fill, glyph rows every 16 lines unless pitch says otherwise
    function layer_t text_band(int left, int top, int width, int height, int speed, int seed);
      layer_t layer;
      layer.kind = LAYER_TEXT;
      layer.left = left;
      layer.top = top;
      layer.width = width;
      layer.height = height;
      layer.speed = speed;
      layer.start = 0;
      layer.seed = seed;
      layer.pitch = 16;
      layer.text_luma = 900;
      layer.text_cb = 512;
      layer.text_cr = 512;
      layer.fill_luma = 80;
      layer.fill_cb = 600;
      layer.fill_cr = 440;
      layer.luma_drift = 0;
      layer.opaque = 1;
      return layer;
    endfunction

    function layer_t logo_at(int left, int top);
      layer_t layer;
      layer = text_band(left, top, LOGO_WIDTH, LOGO_ROWS, 0, 0);
      layer.kind = LAYER_LOGO;
      layer.text_luma = 940;
      layer.fill_luma = 64;
      layer.fill_cb = 512;
      layer.fill_cr = 512;
      return layer;
    endfunction

    function layer_t noise_patch(int left, int top, int width, int height, int speed, int seed);
      layer_t layer;
      layer = text_band(left, top, width, height, speed, seed);
      layer.kind = LAYER_NOISE;
      return layer;
    endfunction

    // Noise that moves as a whole, dense enough to be text-like in every block
    function layer_t texture_band(int left, int top, int width, int height, int speed, int seed);
      layer_t layer;
      layer = text_band(left, top, width, height, speed, seed);
      layer.kind = LAYER_TEXTURE;
      return layer;
    endfunction

    // BACKGROUND
    function void background(int frame, int x, int y, output int luma, output int chroma);
      int u;
      int wave;
      if (background_noise) begin
        luma = int'(mix(background_seed, frame, x, y) % 1024);
        chroma = 256 + int'(mix(background_seed + 7, frame, x, y) % 512);
        return;
      end
      u = x - background_speed * frame;
      wave = ((u % 128) + 128) % 128;
      wave = wave < 64 ? wave : 127 - wave;
      luma = 240 + 3 * wave + 2 * (y % 32);
      if (x % 2 == 0)
        chroma = 480 + ((floor_div(u, 8) % 64) + 64) % 64;
      else
        chroma = 560 - (y % 48);
    endfunction

    // LAYERS
    function bit layer_pixel(layer_t layer, int frame, int x, int y, inout int luma, inout int chroma);
      int u;
      int v;
      int column;
      int glyph;
      int row;
      bit lit;
      if (x < layer.left || x >= layer.left + layer.width || y < layer.top || y >= layer.top + layer.height)
        return 0;
      u = x - layer.left - layer.start - layer.speed * frame;
      v = y - layer.top;
      lit = 0;
      case (layer.kind)
        LAYER_TEXT: begin
          column = floor_div(u, GLYPH_WIDTH);
          row = v % layer.pitch - 2;
          glyph = int'(mix(layer.seed, column, v / layer.pitch, 3) % GLYPHS);
          if (row >= 0 && row < GLYPH_ROWS)
            lit = font[glyph * GLYPH_ROWS + row][GLYPH_WIDTH - 1 - (u - column * GLYPH_WIDTH)];
        end
        LAYER_LOGO: begin
          if (u >= 0 && u < LOGO_WIDTH && v < LOGO_ROWS)
            lit = logo[v][LOGO_WIDTH - 1 - u];
        end
        LAYER_TEXTURE: begin
          luma = int'(mix(layer.seed, u, v, 0) % 1024);
          chroma = 256 + int'(mix(layer.seed + 5, u, v, 0) % 512);
          return 1;
        end
        default: begin
          luma = int'(mix(layer.seed, u, y, layer.speed == 0 ? 0 : frame) % 1024);
          chroma = 256 + int'(mix(layer.seed + 5, u, y, 0) % 512);
          return 1;
        end
      endcase
      if (lit) begin
        luma = clamp10(layer.text_luma + layer.luma_drift * frame);
        chroma = (x % 2 == 0) ? layer.text_cb : layer.text_cr;
      end else if (layer.opaque) begin
        luma = clamp10(layer.fill_luma + layer.luma_drift * frame);
        chroma = (x % 2 == 0) ? layer.fill_cb : layer.fill_cr;
      end
      return 1;
    endfunction

    function void pixel(int frame, int x, int y, output int luma, output int chroma);
      background(frame, x, y, luma, chroma);
      foreach (layers[i])
        void'(layer_pixel(layers[i], frame, x, y, luma, chroma));
    endfunction

    // LINES
    function void render_line(int frame, int y, output logic [39:0] pairs [PAIRS]);
      int luma_even;
      int chroma_even;
      int luma_odd;
      int chroma_odd;
      for (int p = 0; p < PAIRS; p++) begin
        pixel(frame, 2 * p, y, luma_even, chroma_even);
        pixel(frame, 2 * p + 1, y, luma_odd, chroma_odd);
        pairs[p] = {10'(chroma_odd), 10'(luma_odd), 10'(chroma_even), 10'(luma_even)};
      end
    endfunction

    // A blurred mix of both source lines with some noise, standing in for the interpolator
    function void interp_line(int frame, int y, logic [39:0] prev [PAIRS], logic [39:0] next [PAIRS],
                              output logic [39:0] pairs [PAIRS]);
      int value;
      int noise;
      for (int p = 0; p < PAIRS; p++) begin
        for (int i = 0; i < 4; i++) begin
          value = (int'(prev[p][10 * i +: 10]) + int'(next[p][10 * i +: 10]) + 1) >> 1;
          if (interp_noise > 0) begin
            noise = int'(mix(frame, y, p, i + 11) % (2 * interp_noise + 1)) - interp_noise;
            value = clamp10(value + noise);
          end
          pairs[p][10 * i +: 10] = 10'(value);
        end
      end
    endfunction

  endclass

endpackage
