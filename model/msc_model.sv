// Cunninghamia-MSC reference model

package msc_model;

    localparam int SOURCE_SIZE = 64;
    localparam int TILE_SIZE   = 56;
    localparam int TILES       = 12;
    localparam int PIXELS      = TILE_SIZE * TILE_SIZE;
    localparam int PAIRS       = PIXELS / 2;
    localparam int GRID_WORDS  = 825;
    localparam int CANDIDATES  = 15;

    // Candidates in rank order, centre first
    localparam int CANDIDATE_X [CANDIDATES] = '{0, -1, 1, 0, 0, -1, 1, -1, 1, -2, 2, -2, 2, -2, 2};
    localparam int CANDIDATE_Y [CANDIDATES] = '{0, 0, 0, -1, 1, -1, -1, 1, 1, 0, 0, -1, -1, 1, 1};

    localparam int GRID_WEIGHT [7] = '{0, 9, 18, 27, 37, 46, 55};

    typedef logic [7:0] pixel_t;

    class source_tile;
        pixel_t pixel [SOURCE_SIZE][SOURCE_SIZE];
    endclass

    class mosaic_tile;
        pixel_t pixel [TILE_SIZE][TILE_SIZE];
    endclass

    class distortion_grid;
        logic [31:0] word [GRID_WORDS];

        function int node_x(int i, int j);
            return int'($signed(word[33 * j + i][15:0]));
        endfunction

        function int node_y(int i, int j);
            return int'($signed(word[33 * j + i][31:16]));
        endfunction

        function void set_node(int i, int j, int dx, int dy);
            word[33 * j + i] = {dy[15:0], dx[15:0]};
        endfunction
    endclass

    class settings;
        int c0 = 64;
        int c1 = 0;
        int c2 = 0;
        int scale = 0;
        int step = 0;
        int flat_threshold = 2304;
        int curve_threshold = 0;

        function void set_deblur(logic [31:0] value);
            c0 = int'($signed(value[8:0]));
            c1 = int'($signed(value[17:9]));
            c2 = int'($signed(value[26:18]));
        endfunction

        function logic [31:0] deblur_word();
            logic [8:0] field0 = c0[8:0];
            logic [8:0] field1 = c1[8:0];
            logic [8:0] field2 = c2[8:0];
            return {5'b0, field2, field1, field0};
        endfunction

        function settings copy();
            settings other = new;
            other.c0 = c0;
            other.c1 = c1;
            other.c2 = c2;
            other.scale = scale;
            other.step = step;
            other.flat_threshold = flat_threshold;
            other.curve_threshold = curve_threshold;
            return other;
        endfunction
    endclass

    function automatic longint saturate(longint value, longint low, longint high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    // Deblur filter

    function automatic int row_tap(source_tile raw, int row, int x);
        if (x < 0) x = 0;
        if (x > SOURCE_SIZE - 1) x = SOURCE_SIZE - 1;
        return int'(raw.pixel[row][x]);
    endfunction

    // Pixel loops run over one flat index because Verilator unrolls loops of up to 64
    // iterations, and nested ones of that size swell the build.
    function automatic source_tile deblur(source_tile raw, int c0, int c1, int c2);
        source_tile filtered = new;
        for (int index = 0; index < SOURCE_SIZE * SOURCE_SIZE; index++) begin
            int row = index / SOURCE_SIZE;
            int x = index % SOURCE_SIZE;
            int sum = c0 * row_tap(raw, row, x)
                    + c1 * (row_tap(raw, row, x - 1) + row_tap(raw, row, x + 1))
                    + c2 * (row_tap(raw, row, x - 2) + row_tap(raw, row, x + 2));
            filtered.pixel[row][x] = pixel_t'(saturate((sum + 32) >>> 6, 0, 255));
        end
        return filtered;
    endfunction

    // Predictor

    function automatic longint predicted_delta(logic [47:0] position, logic [47:0] previous_position, int scale, int step);
        logic [47:0] difference = position - previous_position;
        longint distance = saturate(longint'($signed(difference)), -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1);
        return ((distance * longint'(scale) + 32768) >>> 16) - longint'(step);
    endfunction

    // Grid interpolation

    function automatic void grid_displacement(distortion_grid grid, int mosaic_x, int mosaic_y, output int gx, output int gy);
        int i = mosaic_x / 7;
        int j = mosaic_y / 7;
        int wx = GRID_WEIGHT[mosaic_x % 7];
        int wy = GRID_WEIGHT[mosaic_y % 7];
        int left, right;

        left  = (64 - wy) * grid.node_x(i, j)     + wy * grid.node_x(i, j + 1);
        right = (64 - wy) * grid.node_x(i + 1, j) + wy * grid.node_x(i + 1, j + 1);
        gx    = ((64 - wx) * left + wx * right + 2048) >>> 12;

        left  = (64 - wy) * grid.node_y(i, j)     + wy * grid.node_y(i, j + 1);
        right = (64 - wy) * grid.node_y(i + 1, j) + wy * grid.node_y(i + 1, j + 1);
        gy    = ((64 - wx) * left + wx * right + 2048) >>> 12;
    endfunction

    // Correlator and fit

    class correlation;
        int sad [CANDIDATES];
        int centre_x;
        int centre_y;
        int best;
        int best_x;
        int best_y;
        int spread;
        bit flat;
        int curve_x;
        int curve_y;
        int fraction_x;
        int fraction_y;
        int offset_x;
        int offset_y;
    endclass

    function automatic int candidate_rank(int dx, int dy);
        for (int rank = 0; rank < CANDIDATES; rank++)
            if (CANDIDATE_X[rank] == dx && CANDIDATE_Y[rank] == dy) return rank;
        return -1;
    endfunction

    function automatic void parabolic_fit(int minus, int centre, int plus, int curve_threshold, output int curve, output int fraction);
        int numerator = minus - plus;
        int magnitude = numerator < 0 ? -numerator : numerator;
        curve = minus - 2 * centre + plus;
        fraction = 0;
        if (curve > curve_threshold) begin
            fraction = (32 * magnitude + curve) / (2 * curve);
            if (numerator < 0) fraction = -fraction;
        end
    endfunction

    function automatic correlation correlate(source_tile filtered, mosaic_tile reference, int prediction_x, int prediction_y,
                                             int grid_x, int grid_y, int flat_threshold, int curve_threshold);
        correlation result = new;
        int low, high;

        result.centre_x = int'(saturate((prediction_x + grid_x + 16) >>> 5, -5, 5));
        result.centre_y = int'(saturate((prediction_y + grid_y + 16) >>> 5, -5, 5));

        // Score every candidate
        for (int rank = 0; rank < CANDIDATES; rank++) begin
            int sum = 0;
            int shift_x = 4 + result.centre_x + CANDIDATE_X[rank];
            int shift_y = 4 + result.centre_y + CANDIDATE_Y[rank];
            for (int index = 0; index < 48 * 48; index++) begin
                int r = 4 + index / 48;
                int c = 4 + index % 48;
                int difference = int'(reference.pixel[r][c]) - int'(filtered.pixel[r + shift_y][c + shift_x]);
                sum += difference < 0 ? -difference : difference;
            end
            result.sad[rank] = sum;
        end

        // Pick the lowest rank among the smallest
        result.best = 0;
        low = result.sad[0];
        high = result.sad[0];
        for (int rank = 1; rank < CANDIDATES; rank++) begin
            if (result.sad[rank] < low) begin
                low = result.sad[rank];
                result.best = rank;
            end
            if (result.sad[rank] > high) high = result.sad[rank];
        end
        result.best_x = CANDIDATE_X[result.best];
        result.best_y = CANDIDATE_Y[result.best];
        result.spread = high - low;
        result.flat = result.spread <= flat_threshold;

        // Fit each axis through its neighbours
        result.curve_x = 0;
        result.curve_y = 0;
        result.fraction_x = 0;
        result.fraction_y = 0;
        if (result.best_x > -2 && result.best_x < 2)
            parabolic_fit(result.sad[candidate_rank(result.best_x - 1, result.best_y)], low,
                          result.sad[candidate_rank(result.best_x + 1, result.best_y)],
                          curve_threshold, result.curve_x, result.fraction_x);
        if (result.best_y == 0)
            parabolic_fit(result.sad[candidate_rank(result.best_x, -1)], low,
                          result.sad[candidate_rank(result.best_x, 1)],
                          curve_threshold, result.curve_y, result.fraction_y);

        if (result.flat) begin
            result.offset_x = prediction_x;
            result.offset_y = prediction_y;
        end else begin
            result.offset_x = int'(saturate(32 * (result.centre_x + result.best_x) + result.fraction_x - grid_x, -256, 255));
            result.offset_y = int'(saturate(32 * (result.centre_y + result.best_y) + result.fraction_y - grid_y, -256, 255));
        end
        return result;
    endfunction

    // Source coordinate and bilinear interpolation

    function automatic void source_coordinate(int x, int y, int gx, int gy, int offset_x, int offset_y, output int u, output int v);
        u = int'(saturate(32 * (x + 4) + gx + offset_x, 0, 2015));
        v = int'(saturate(32 * (y + 4) + gy + offset_y, 0, 2015));
    endfunction

    function automatic int bilinear(source_tile filtered, int u, int v);
        int x0 = u >> 5;
        int y0 = v >> 5;
        int ax = u % 32;
        int ay = v % 32;
        int top    = int'(filtered.pixel[y0][x0]) * (32 - ax) + int'(filtered.pixel[y0][x0 + 1]) * ax;
        int bottom = int'(filtered.pixel[y0 + 1][x0]) * (32 - ax) + int'(filtered.pixel[y0 + 1][x0 + 1]) * ax;
        return (top * (32 - ay) + bottom * ay + 512) >> 10;
    endfunction

    function automatic int feather_weight(int x);
        return (75 * x) >> 6;
    endfunction

    function automatic int feather(int warped, int reference, int x);
        int weight = feather_weight(x);
        return (warped * weight + reference * (64 - weight) + 32) >> 6;
    endfunction

    // Tile buffer mapping and bank conflicts

    function automatic int tile_bank(int row, int word_column);
        return ((((row >> 1) ^ word_column) & 1) << 1) | (row & 1);
    endfunction

    function automatic int tile_address(int half, int row, int word_column);
        return ((half & 1) << 8) | (((row >> 1) & 31) << 3) | ((word_column >> 1) & 7);
    endfunction

    // Collect the distinct words that two pixels read
    function automatic int pair_words(int x0_first, int y0_first, int x0_second, int y0_second,
                                      output int word_row [8], output int word_column [8]);
        int count = 0;
        int tap_x [2] = '{x0_first, x0_second};
        int tap_y [2] = '{y0_first, y0_second};
        for (int pixel = 0; pixel < 2; pixel++) begin
            for (int dy = 0; dy < 2; dy++) begin
                for (int dx = 0; dx < 2; dx++) begin
                    int row = tap_y[pixel] + dy;
                    int column = (tap_x[pixel] + dx) >> 2;
                    bit seen = 0;
                    for (int word = 0; word < count; word++)
                        if (word_row[word] == row && word_column[word] == column) seen = 1;
                    if (!seen) begin
                        word_row[count] = row;
                        word_column[count] = column;
                        count++;
                    end
                end
            end
        end
        return count;
    endfunction

    function automatic bit pair_conflict(int x0_first, int y0_first, int x0_second, int y0_second);
        int word_row [8];
        int word_column [8];
        int count = pair_words(x0_first, y0_first, x0_second, y0_second, word_row, word_column);
        for (int first = 0; first < count; first++)
            for (int second = first + 1; second < count; second++)
                if (tile_bank(word_row[first], word_column[first]) == tile_bank(word_row[second], word_column[second]))
                    return 1;
        return 0;
    endfunction

    // Match the four-word case (r, w), (r + 1, w), (r + 1, w + 1), (r + 2, w + 1) or its mirror
    function automatic bit four_word_case(int x0_first, int y0_first, int x0_second, int y0_second);
        int word_row [8];
        int word_column [8];
        int count = pair_words(x0_first, y0_first, x0_second, y0_second, word_row, word_column);
        int low_row = word_row[0];
        int low_column = word_column[0];
        bit found [3][2];
        if (count != 4) return 0;
        for (int word = 1; word < count; word++) begin
            if (word_row[word] < low_row) low_row = word_row[word];
            if (word_column[word] < low_column) low_column = word_column[word];
        end
        foreach (found[row, column]) found[row][column] = 0;
        for (int word = 0; word < count; word++) begin
            int row = word_row[word] - low_row;
            int column = word_column[word] - low_column;
            if (row > 2 || column > 1) return 0;
            found[row][column] = 1;
        end
        return (found[0][0] && found[1][0] && found[1][1] && found[2][1])
            || (found[0][1] && found[1][1] && found[1][0] && found[2][0]);
    endfunction

    // Warp and issue schedule

    class warped_tile;
        int tile;
        pixel_t pixel [TILE_SIZE][TILE_SIZE];
        int tap_x [PIXELS];
        int tap_y [PIXELS];
        int beat_time [PAIRS];
        int issue_cycles;
        int stalls;
        int conflicting_pairs;
        int back_to_back_pairs;
        int four_word_pairs;
        int lone_row_ends;

        function logic [15:0] beat(int index);
            int y = (2 * index) / TILE_SIZE;
            int x = (2 * index) % TILE_SIZE;
            return {pixel[y][x + 1], pixel[y][x]};
        endfunction

        function bit conflict(int first, int second);
            return pair_conflict(tap_x[first], tap_y[first], tap_x[second], tap_y[second]);
        endfunction
    endclass

    function automatic void issue_schedule(warped_tile result, string revision);
        int issue [PIXELS];
        int cycle = 0;
        int pixel = 0;
        int delay = 0;
        bit previous = 0;

        // Count conflicting aligned pairs for either revision
        result.conflicting_pairs = 0;
        result.back_to_back_pairs = 0;
        result.four_word_pairs = 0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            bit current = result.conflict(2 * pair, 2 * pair + 1);
            result.conflicting_pairs += int'(current);
            result.back_to_back_pairs += int'(current && previous);
            result.four_word_pairs += int'(current && four_word_case(result.tap_x[2 * pair], result.tap_y[2 * pair],
                                                                     result.tap_x[2 * pair + 1], result.tap_y[2 * pair + 1]));
            previous = current;
        end

        if (revision == "B") begin
            // Issue pixel 0 alone on a conflict and pair pixel 1 with the next one in its row
            // Only the conflicts set the stall register, so a lone pixel at a row end
            // costs an issue cycle but no stall cycle.
            result.lone_row_ends = 0;
            result.stalls = 0;
            while (pixel < PIXELS) begin
                issue[pixel] = cycle;
                if (pixel % TILE_SIZE == TILE_SIZE - 1) begin
                    result.lone_row_ends++;
                    pixel += 1;
                end else if (result.conflict(pixel, pixel + 1)) begin
                    result.stalls++;
                    pixel += 1;
                end else begin
                    issue[pixel + 1] = cycle;
                    pixel += 2;
                end
                cycle++;
            end
            for (int index = 0; index < PAIRS; index++)
                result.beat_time[index] = issue[2 * index + 1] - issue[1];
            result.issue_cycles = cycle;
        end else begin
            // Spend one extra cycle on every conflicting pair
            result.lone_row_ends = 0;
            for (int index = 0; index < PAIRS; index++) begin
                bit current = result.conflict(2 * index, 2 * index + 1);
                if (index > 0) delay += int'(current);
                result.beat_time[index] = index + delay;
            end
            result.stalls = result.conflicting_pairs;
            result.issue_cycles = PAIRS + result.stalls;
        end
    endfunction

    function automatic warped_tile warp(source_tile filtered, distortion_grid grid, int tile, int offset_x, int offset_y,
                                        bit blend, mosaic_tile reference, string revision);
        warped_tile result = new;
        int column = tile % 4;
        int row = tile / 4;
        result.tile = tile;
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
            int x = pixel % TILE_SIZE;
            int y = pixel / TILE_SIZE;
            int gx, gy, u, v, value;
            grid_displacement(grid, 56 * column + x, 56 * row + y, gx, gy);
            source_coordinate(x, y, gx, gy, offset_x, offset_y, u, v);
            result.tap_x[pixel] = u >> 5;
            result.tap_y[pixel] = v >> 5;
            value = bilinear(filtered, u, v);
            if (blend) value = feather(value, int'(reference.pixel[y][x]), x);
            result.pixel[y][x] = pixel_t'(value);
        end
        issue_schedule(result, revision);
        return result;
    endfunction

    // Exposure

    class predictor_state;
        bit valid;
        logic [47:0] position;
        int offset_x [3];
        int offset_y [3];
    endclass

    class exposure;
        string revision = "A";
        logic [47:0] position;
        bit has_predecessor;
        settings latched;
        int tiles = TILES;
        source_tile raw [TILES];
        bit overlap [TILES];
        mosaic_tile reference [TILES];

        source_tile filtered [TILES];
        int prediction_x [3];
        int prediction_y [3];
        int centre_x [3];
        int centre_y [3];
        correlation result [3];
        int offset_x [3];
        int offset_y [3];
        int flat_tiles;
        warped_tile output_tile [TILES];

        function bit feathered(int tile);
            return tile % 4 == 0 && overlap[tile];
        endfunction

        function int stalls();
            int sum = 0;
            for (int tile = 0; tile < tiles; tile++) sum += output_tile[tile].stalls;
            return sum;
        endfunction

        // Find the overlap tile left waiting when only the first references arrive
        // A later first reference is held rather than loaded, so the abort comes only when
        // this tile's fill waits, and every tile before it is sent.
        function int starved_tile(int references);
            int used = 0;
            for (int tile = 0; tile < TILES; tile++) begin
                if (!feathered(tile)) continue;
                if (used == references) return tile;
                used++;
            end
            return TILES;
        endfunction

        function void evaluate(distortion_grid grid, predictor_state previous);
            flat_tiles = 0;
            for (int tile = 0; tile < tiles; tile++)
                filtered[tile] = deblur(raw[tile], latched.c0, latched.c1, latched.c2);

            // Register each tile row against its reference
            for (int row = 0; row < 3; row++) begin
                longint delta;
                centre_x[row] = grid.node_x(4, 8 * row + 4);
                centre_y[row] = grid.node_y(4, 8 * row + 4);
                result[row] = null;
                if (has_predecessor) begin
                    delta = predicted_delta(position, previous.position, latched.scale, latched.step);
                    prediction_x[row] = int'(saturate(previous.offset_x[row] + delta, -256, 255));
                    prediction_y[row] = previous.offset_y[row];
                end else begin
                    prediction_x[row] = 0;
                    prediction_y[row] = 0;
                end
                offset_x[row] = prediction_x[row];
                offset_y[row] = prediction_y[row];
                if (has_predecessor && feathered(4 * row) && 4 * row < tiles) begin
                    result[row] = correlate(filtered[4 * row], reference[4 * row], prediction_x[row], prediction_y[row],
                                            centre_x[row], centre_y[row], latched.flat_threshold, latched.curve_threshold);
                    offset_x[row] = result[row].offset_x;
                    offset_y[row] = result[row].offset_y;
                    flat_tiles += int'(result[row].flat);
                end
            end

            // Feather every overlap tile with its reference, also in an exposure without a
            // predecessor, which skips only the correlation.
            for (int tile = 0; tile < tiles; tile++)
                output_tile[tile] = warp(filtered[tile], grid, tile, offset_x[tile / 4], offset_y[tile / 4],
                                         feathered(tile), reference[tile], revision);
        endfunction

        function void store(predictor_state state);
            state.valid = 1;
            state.position = position;
            for (int row = 0; row < 3; row++) begin
                state.offset_x[row] = offset_x[row];
                state.offset_y[row] = offset_y[row];
            end
        endfunction
    endclass

endpackage
